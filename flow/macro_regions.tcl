# =============================================================================
# macro_regions.tcl
# Interface registers held beside their SRAM's pins
# =============================================================================

# Each SRAM gets a region in front of its pin edge, as deep as a few cell
# rows, and the flops that only it reads from or writes to are put in it:
# the read-data capture flops and the address, enable, mask and data
# registers that drive no other macro. Registers shared by several macros
# (the delay line's address and data) stay free. The region is inclusive,
# but the legalizer keeps every cell that is not a member out of it, so the
# repair rounds put the cells that they add at SRAM pins into its group.
# This runs after global placement. Made at the floorplan, the regions made
# the global placer diverge (GPL-0307), so here each member is moved to the
# point of its region nearest its pins, and detailed placement keeps it in.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set depth  [expr {round(45.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

set regions 0
set members 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }

    # Flops on the macro's signal pins, with the pins that each one serves
    set flops  [dict create]
    set pins_x {}
    set pins_y {}
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend pins_x $x
            lappend pins_y $y
        }
        if {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst ne $macro && [is_flop $inst] && $found} {
                    dict lappend flops $inst [list $x $y]
                }
            }
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_flop [$driver getInst]]} {
            continue
        }
        set own 1
        foreach load [$net getITerms] {
            if {$load ne $driver && [$load getInst] ne $macro} {
                set own 0
            }
        }
        if {$own && $found} {
            dict lappend flops [$driver getInst] [list $x $y]
        }
    }
    if {![llength $pins_x] || ![dict size $flops]} {
        continue
    }

    # The wrapper's BIST fail flag and enable pipeline serve this macro alone
    # and join its region at the middle of its pins. Left free, route-19b's
    # fail flag of DL1 stood 1,100 um away, its compare tree straddled the
    # macro row, and two of its nets routed 5.5 and 2.7 times their length
    # around the row (-6.6 ns).
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    set middle  [list [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}] \
                      [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]]
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[string first $wrapper $inst_name] == 0 && [is_flop $inst]
                && [regexp {^[^.]+\.bist_(fail|enable_macro|enable_last|enable_settled)[$]} $inst_name]} {
            dict lappend flops $inst $middle
        }
    }

    # Region in front of the pin edge, found from the pins' mean height
    set box    [$macro getBBox]
    set mean_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    set x_low  [expr {max([$core xMin], [tcl::mathfunc::min {*}$pins_x] - $margin)}]
    set x_high [expr {min([$core xMax], [tcl::mathfunc::max {*}$pins_x] + $margin)}]
    if {$mean_y > ([$box yMin] + [$box yMax]) / 2} {
        set y_low  [expr {[$box yMax] + $margin}]
        set y_high [expr {min([$core yMax], $y_low + $depth)}]
    } else {
        set y_high [expr {[$box yMin] - $margin}]
        set y_low  [expr {max([$core yMin], $y_high - $depth)}]
    }

    # Box edges on the site grid, so that legal cells lie wholly inside
    set x_low  [expr {[$core xMin] + $site_width  * int(ceil(($x_low  - [$core xMin]) / double($site_width)))}]
    set x_high [expr {[$core xMin] + $site_width  * int(floor(($x_high - [$core xMin]) / double($site_width)))}]
    set y_low  [expr {[$core yMin] + $site_height * int(ceil(($y_low  - [$core yMin]) / double($site_height)))}]
    set y_high [expr {[$core yMin] + $site_height * int(floor(($y_high - [$core yMin]) / double($site_height)))}]

    set name   [string map {. _} [$macro getName]]_interface
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    dict for {inst points} $flops {
        $group addInst $inst
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set master [$inst getMaster]
        set x [expr {$sum_x / [llength $points] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
        set x [expr {min(max($x, $x_low), $x_high - [$master getWidth])}]
        set y [expr {min(max($y, $y_low), $y_high - [$master getHeight])}]
        set x [expr {[$core xMin] + $site_width  * int(($x - [$core xMin]) / $site_width)}]
        set y [expr {[$core yMin] + $site_height * int(($y - [$core yMin]) / $site_height)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # The fail flag's compare tree follows it to the outer side of the region.
    # The global placer had put DL1's tree on the far side of its macro row,
    # where nothing in the region pulled it, and routing took its nets around
    # the row. Each cell of the flag's input cone, back to the flops, is
    # moved to just beyond the region, above the middle of the read data;
    # detailed placement then spreads them.
    set flag NULL
    dict for {inst points} $flops {
        if {[regexp {\.bist_fail[$]} [$inst getName]]} {
            set flag $inst
        }
    }
    if {$flag ne "NULL"} {
        lassign [$flag getLocation] flag_x flag_y
        set beyond [expr {$y_low > [$box yMax] ? $y_high + $site_height : $y_low - 2 * $site_height}]
        set cone  {}
        set front [list $flag]
        for {set level 0} {$level < 16 && [llength $front]} {incr level} {
            set next {}
            foreach cell $front {
                foreach term [$cell getITerms] {
                    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                        continue
                    }
                    set driver [[$term getNet] getFirstOutput]
                    if {$driver eq "NULL"} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[is_flop $source] || [[$source getMaster] isBlock] || $source in $cone} {
                        continue
                    }
                    lappend cone $source
                    lappend next $source
                }
            }
            set front $next
        }
        foreach cell $cone {
            $cell setLocation $flag_x $beyond
        }
        utl::info FLW 919 [format "%s: %d cells of the fail flag's compare tree moved beside the region" \
            $name [llength $cone]]
    }

    incr regions
    incr members [dict size $flops]
    utl::info FLW 915 [format "%s: %d flops in %.1f-%.1f x %.1f-%.1f um" $name [dict size $flops] \
        [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
        [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
}
utl::info FLW 916 "$members interface flops in $regions regions"
