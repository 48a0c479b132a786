# =============================================================================
# channel_unblock.tcl
# Removes the channel blockages after global placement
# =============================================================================

# Counts the cells that global placement left inside the blockages of
# channel_blockages.tcl, then removes the blockages. Run before the
# interface regions are made and before detailed placement.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    utl::error FLW 1055 "no channel blockages to remove after global placement"
}
set inside 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            incr inside
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            break
        }
    }
}
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 1056 [format "%d channel blockages removed; global placement left %d cells of %.0f um2 inside them" \
    [llength $boxes] $inside $area]
