# =============================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only changes
# =============================================================================

source [file join [file dirname [info script]] logic_areas.tcl]

# Shared with tie_inputs
global clock_net spare_inputs

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Cluster contents
set contents {
    inv    sg13g2_inv_2      4
    nand2  sg13g2_nand2_2    4
    nor2   sg13g2_nor2_2     4
    mux2   sg13g2_mux2_1     2
    buf    sg13g2_buf_2      2
    flop   sg13g2_sdfrbpq_1  2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set clock_net  [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 1044 "core_clk has no net for the spare flops"
}
set gates_per_cluster 0
foreach {kind name count} $contents {
    if {[$db findMaster $name] eq "NULL"} {
        utl::error FLW 1041 "No master $name for the spare cells"
    }
    incr gates_per_cluster $count
}

# Cluster count
# The spares come to 1% of the logic cells, which are every standard cell
# placed so far but the ties.
set areas [logic_areas $block]
set logic 0
set cells_in [dict create]
foreach area $areas {
    dict set cells_in [lindex $area 0] 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]} {
        continue
    }
    incr logic
    lassign [$inst getLocation] x y
    set area [area_at $areas $x $y]
    if {$area ne ""} {
        dict incr cells_in $area
    }
}
set clusters [expr {int(ceil(0.01 * $logic / $gates_per_cluster))}]

# Clusters per area, by its share of the cells and at least one each
set placed_cells [tcl::mathop::+ {*}[dict values $cells_in]]
set shares {}
set remainders {}
set given 0
dict for {area cells} $cells_in {
    set exact [expr {double($clusters) * $cells / $placed_cells}]
    set count [expr {max(1, int($exact))}]
    dict set shares $area $count
    lappend remainders [list $area [expr {$exact - $count}]]
    incr given $count
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $clusters} {
        break
    }
    dict incr shares [lindex $entry 0]
    incr given
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Every input is tied low through tie cells of at most eight loads each,
# and every output is left open, so the spare flops are held in reset.
# Their clock pins join core_clk, because with a tied clock the timer
# counts them as unclocked registers. Spare gates, ties and tie nets are
# dont_touch, so that no repair sizes or removes them. The flops are not,
# because the tree builder rewires their clock pins and stops on a
# dont_touch instance (ODB-0370).
proc tie_inputs {inst} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getName] eq "CLK"} {
            $term connect $::clock_net
        } else {
            lappend ::spare_inputs $term
        }
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set untouchable {}
set added 0
set added_area 0.0
foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set count [dict get $shares $name]

    # Lines of clusters across the area, about as far apart as the clusters
    # in a line
    set lines [expr {max(1, round(sqrt(double($count) * ($y1 - $y0) / ($x1 - $x0))))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        set in_line [expr {$count / $lines + ($line < $count % $lines)}]
        set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
        for {set k 0} {$k < $in_line} {incr k} {
            lappend points [list [expr {round($x0 + ($k + 0.5) * ($x1 - $x0) / $in_line)}] [expr {round($y)}]]
        }
    }

    set number 0
    foreach point $points {
        lassign $point x y
        set prefix "spare_${name}_[incr number]"
        set ::spare_inputs {}
        set members {}
        foreach {kind master_name total} $contents {
            set master [$db findMaster $master_name]
            for {set k 1} {$k <= $total} {incr k} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
                tie_inputs $inst
                lappend members $inst
            }
        }
        for {set k 0} {$k < [llength $::spare_inputs]} {incr k $tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[expr {$k / $tie_fanout + 1}]]
            set net [odb::dbNet_create $block [$tie getName]_low]
            [$tie findITerm L_LO] connect $net
            foreach term [lrange $::spare_inputs $k [expr {$k + $tie_fanout - 1}]] {
                $term connect $net
            }
            $net setDoNotTouch 1
            lappend members $tie
        }

        # Cells side by side in rows 30 um long around the point, for the
        # legalizer to settle
        set left  [expr {$x - 15 * $dbu}]
        set cursor $left
        set row_y [expr {$y - $row_height}]
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width > $left + 30 * $dbu} {
                set cursor $left
                incr row_y $row_height
            }
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                lappend untouchable $inst
            }
            incr cursor $width
            incr added
            set added_area [expr {$added_area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        }
        utl::info FLW 1042 [format "%s at (%.1f, %.1f) um, %d cells" $prefix [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [llength $members]]
    }
}

# Supplies first, since global_connect skips dont_touch instances (ODB-0383)
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

utl::info FLW 1043 [format "%d spare clusters for %d logic cells, %d cells of %.1f um2 with their ties, by area: %s" \
    $clusters $logic $added $added_area $shares]
