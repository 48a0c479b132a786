# =============================================================================
# channel_blockages.tcl
# Placement blockages in the middle of the side channels between SRAM rows
# =============================================================================

# Where an SRAM whose pins face up lies under one whose pins face down, the
# channel between them carries both macros' buses to the logic in the middle
# of the core. Its middle, beyond the interface regions in front of each pin
# edge (macro_regions.tcl, 45 um deep), is blocked for placement, so that no
# logic is placed there as a long flat strip. Run rep-1 put the butterfly's
# product of diff_real by the upper cosine in the channel between DL1 and
# WB2/WB3 as a strip 300 um wide and 40 um tall, whose nets the router then
# took round the channel's crowded tracks: three-pin nets of 138 and 156 um
# half-perimeter were routed at 412 and 385 um, and the path read -1.9 ns at
# global route against +0.16 ns on placement estimates.
#
# Runs before the first global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL).
# The blockages guide global placement only: channel_unblock.tcl removes
# them before detailed placement, which legalizes the placer's overflow
# where it stands.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Distance kept free of the blockage in front of each pin edge, and the
# least overlap and channel height that get a blockage
set clearance [expr {round(60.0 * $dbu)}]
set min_width [expr {round(100.0 * $dbu)}]
set min_gap   [expr {round(150.0 * $dbu)}]

# SRAM pins lie on the bottom edge of the master; mirrored about the x axis
# (MX) they face up, unmirrored (R0) down.
set facing_up   {}
set facing_down {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    switch -- [$inst getOrient] {
        MX      { lappend facing_up $entry }
        R0      { lappend facing_down $entry }
        default { utl::error FLW 1050 "unexpected SRAM orientation [$inst getOrient] of [$inst getName]" }
    }
}
if {![llength $facing_up] || ![llength $facing_down]} {
    utl::error FLW 1051 "no SRAMs facing each other across a channel"
}

# Each facing pair with enough overlap gives a box. Boxes of one channel
# (equal in y) are then merged where they touch or overlap in x.
set boxes {}
foreach low $facing_up {
    lassign $low lx0 ly0 lx1 ly1 lname
    foreach high $facing_down {
        lassign $high hx0 hy0 hx1 hy1 hname
        set gap [expr {$hy0 - $ly1}]
        if {$gap < $min_gap} {
            continue
        }
        # Only the nearest macro above counts: another macro between them
        # would lie in the gap.
        set between 0
        foreach other [concat $facing_up $facing_down] {
            lassign $other ox0 oy0 ox1 oy1
            if {$oy0 >= $ly1 && $oy1 <= $hy0 && $ox1 > max($lx0, $hx0) && $ox0 < min($lx1, $hx1)} {
                set between 1
            }
        }
        set x0 [expr {max($lx0, $hx0)}]
        set x1 [expr {min($lx1, $hx1)}]
        if {$between || $x1 - $x0 < $min_width} {
            continue
        }
        lappend boxes [list $x0 [expr {$ly1 + $clearance}] $x1 [expr {$hy0 - $clearance}]]
    }
}
set merged {}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box x0 y0 x1 y1
    set done 0
    for {set k 0} {$k < [llength $merged]} {incr k} {
        lassign [lindex $merged $k] mx0 my0 mx1 my1
        if {$my0 == $y0 && $my1 == $y1 && $x0 <= $mx1 && $x1 >= $mx0} {
            lset merged $k [list [expr {min($x0, $mx0)}] $y0 [expr {max($x1, $mx1)}] $y1]
            set done 1
            break
        }
    }
    if {!$done} {
        lappend merged $box
    }
}
if {![llength $merged]} {
    utl::error FLW 1052 "no channel between facing SRAMs found for a placement blockage"
}

set total 0.0
foreach box $merged {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set total [expr {$total + $area}]
    utl::info FLW 1053 [format "placement blockage (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um2" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $area]
}
utl::info FLW 1054 [format "%d channel blockages, %.0f um2" [llength $merged] $total]
