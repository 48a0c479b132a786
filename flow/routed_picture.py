# =============================================================================
# routed_picture.py
# Routed layout picture from the final GDS
# =============================================================================

import pya

# Signal metals by GDS layer of the kit, the lowest drawn on top
styles = (
    ("Metal5", 67, 0xB050B0),
    ("Metal4", 50, 0x40A040),
    ("Metal3", 30, 0x3090C0),
    ("Metal2", 10, 0xC0A030),
)

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
view.clear_layers()
for name, number, color in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 780)
