# =============================================================================
# global_place_post.tcl
# SRAM interface flops, scan stitching, then spare cells
# =============================================================================

# The interface flops move first, so that the chains are stitched through
# them where they end up. The spares come after the chains, so that no
# spare flop is stitched, and detailed placement legalizes them.
source [file join [file dirname [info script]] macro_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
