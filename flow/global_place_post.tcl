# =============================================================================
# global_place_post.tcl
# SRAM interface flops, scan stitching, then spare cells
# =============================================================================

# The interface flops move first, so that the chains are stitched through
# them where they end up. The spares come after the chains, so that no
# spare flop is stitched, and detailed placement legalizes them.
source [file join [file dirname [info script]] macro_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
# Run at global level: the flow sources this hook inside a procedure whose
# own variables (block) would clash with the script's shared ones.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
