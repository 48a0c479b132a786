# =============================================================================
# global_place_post.tcl
# SRAM interface flops, scan stitching, then spare cells
# =============================================================================

# The interface flops move first, so that the chains are stitched through
# them where they end up. The spares come after the chains, so that no
# spare flop is stitched, and detailed placement legalizes them.
# The channel blockages (channel_blockages.tcl) guide global placement
# only. They are removed here, so that detailed placement legalizes the
# global placer's overflow into them where it stands: kept, they left about
# 850 cells inside them and 1,109 cells that the legalizer could not place,
# between the blockages and the SRAM interface regions.
source [file join [file dirname [info script]] channel_unblock.tcl]
source [file join [file dirname [info script]] macro_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
# Run at global level: the flow sources this hook inside a procedure whose
# own variables (block) would clash with the script's shared ones.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
