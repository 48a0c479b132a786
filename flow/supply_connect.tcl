# =============================================================================
# supply_connect.tcl
# Supply pins of cells added after the grid
# =============================================================================

# Scan stitching and placement repair add cells after the grid is built, and
# their supply pins stay open until the grid's connection rules are applied.
global_connect
