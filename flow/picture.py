# =============================================================================
# picture.py
# Placement picture from the placed DEF
# =============================================================================

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
srams = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + [
    srams + name + ".lef"
    for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "RM_IHPSG13_1P_256x32_c2_bm_bist",
    )
]
# Cells take their outlines from the LEF; without this they stay empty ghosts.
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Flat picture: one box per cell or macro, and the pins
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(number, 0) for number, name in enumerate(("die", "cells", "macros", "pins", "taps"))}

canvas.shapes(layers["die"]).insert(top.bbox())
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macros"]).insert(inst.bbox())
    elif inst.cell.name.startswith("sg13g2_"):
        canvas.shapes(layers["cells"]).insert(inst.bbox())
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name in ("Metal3.PIN", "Metal4.PIN"):
        canvas.shapes(layers["pins"]).insert(top.shapes(index))
    elif name == "TopMetal1.PIN":
        canvas.shapes(layers["taps"]).insert(top.shapes(index))

# Drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = (
    ("die", 0x000000, 1),
    ("cells", 0x3060C0, 0),
    ("macros", 0xA0A0A0, 0),
    ("pins", 0x10A010, 0),
    ("taps", 0xD02020, 0),
)
for name, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 780)
