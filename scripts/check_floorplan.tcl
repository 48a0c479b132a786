# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ----------------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] ..]]
set results  [file join $root build flow results ihp-sg13g2 cpd_locator base]
set placed   [expr {[info exists ::env(PLACED_DB)]     ? $::env(PLACED_DB)     : "$results/3_place.odb"}]
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$root/flow"}]
set report   [expr {[info exists ::env(CHECK_REPORT)]  ? $::env(CHECK_REPORT)  : "$root/build/check_floorplan.txt"}]

# ============================================================================
# Targets
# ============================================================================

set utilization_target    56.0
set utilization_placed    {50.0 56.0}
set aspect_low             1.5
set aspect_high            1.7
set chain_count            8
set chain_spread_pct       2.0
set taps_per_rail          5
set top_signal_layer       Metal5
set supply_layers          {Metal1 Metal4 Metal5 TopMetal1}
set chip_layer             TopMetal2
set lockup_master          sg13g2_dllrq_1
set end_domain             core_clk

set pin_sides {
    dsa_*      west
    dsb_*      west
    us_*       west
    core_clk   west
    core_rst_n west
    prof_*     north
    ring_*     north
    tck        south
    tms        south
    tdi        south
    trst_n     south
    tdo        south
    tdo_en     south
    scan_*     south
}

# Macro rows from north to south, with the orientation that faces each
# row's pins to its logic band
set macro_rows {
    {R0 acc0 acc1}
    {MX ub cr0 cr1}
    {R0 wb0 wb1 wb2 wb3}
    {MX dl0 tw dl1}
    {MX dl2 dl3}
}

# ============================================================================
# Verdicts
# ============================================================================

# The project keeps one list of open items, in either place.
set pending ""
foreach place [list $root/signoff/pending $root/tb/pending] {
    if {[file exists $place]} {
        set pending $place
    }
}

# Rows of the pending list whose key has no colon belong to the project's
# own scripts. A listed item is printed and run, and counts as open.
set open_items {}
if {$pending ne ""} {
    set list_file [open $pending]
    foreach line [split [read $list_file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match floorplan.* $key] && [string first : $key] < 0} {
            lappend open_items [string range $key 10 end]
        }
    }
    close $list_file
}

set passed 0
set failed 0
set opened 0

# Every finding goes to the report, the first ten of each item to the log.
file mkdir [file dirname $report]
set report_file [open $report w]

proc verdict {item problems {figure ""}} {
    set note [expr {$figure eq "" ? "" : " ($figure)"}]
    if {![llength $problems]} {
        if {$item in $::open_items} {
            incr ::failed
            puts "FAIL  $item$note: passes, so its pending row must go"
        } else {
            incr ::passed
            puts "PASS  $item$note"
        }
        return
    }
    if {$item in $::open_items} {
        incr ::opened
        puts "OPEN  $item$note: [llength $problems] found, listed as pending"
    } else {
        incr ::failed
        puts "FAIL  $item$note: [llength $problems] found"
    }
    foreach problem [lrange $problems 0 9] {
        puts "        $problem"
    }
    foreach problem $problems {
        puts $::report_file "$item: $problem"
    }
}

# ============================================================================
# Flow settings
# ============================================================================

proc read_text {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    return $text
}

proc make_value {text name} {
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $text -> value]} {
        return $value
    }
    return ""
}

set config         [read_text $settings/config.mk]
set pins           [read_text [expr {[info exists ::env(PIN_MAP)] ? $::env(PIN_MAP) : "$root/doc/pin_map.rst"}]]
set macros         [read_text $settings/macro_place.tcl]
set grid           [read_text $settings/pdn.tcl]
set routing        [read_text $settings/fastroute.tcl]
set signoff_config [read_text $root/signoff/cpd_locator_common.toml]

# Outline
set aspect_problems {}
set die [make_value $config DIE_AREA]
if {[llength $die] != 4} {
    lappend aspect_problems "DIE_AREA is not set as four numbers"
    set aspect 0
} else {
    lassign $die x0 y0 x1 y1
    set aspect [expr {($x1 - $x0) / double($y1 - $y0)}]
    if {$aspect < $aspect_low || $aspect > $aspect_high} {
        lappend aspect_problems [format "die aspect %.3f, outside %.2f to %.2f" $aspect $aspect_low $aspect_high]
    }
}
verdict settings.outline $aspect_problems [format "aspect %.3f" $aspect]

# Pin sides of the pin map, from which the flow places every signal pin
set constrained {}
set section ""
foreach line [split $pins "\n"] {
    if {[regexp {^(\d+)\. } $line -> number]} {
        set section $number
    }
    if {$section eq "2" && [regexp {^``(\S+)``\s+(?:in|out)\s+(\w+)\s} $line -> name side]} {
        lappend constrained $name $side
    }
}
if {![llength $constrained]} {
    lappend constrained "" "no pin read from the pin map"
}

# ============================================================================
# Placed database
# ============================================================================

read_db $placed
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die_box  [$block getDieArea]
set core_box [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc target_side {name} {
    foreach {pattern side} $::pin_sides {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

proc placed_side {box} {
    set edges [list \
        west  [expr {[$box xMin] - [$::die_box xMin]}] \
        east  [expr {[$::die_box xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die_box yMin]}] \
        north [expr {[$::die_box yMax] - [$box yMax]}]]
    set nearest ""
    set distance ""
    foreach {side gap} $edges {
        if {$distance eq "" || $gap < $distance} {
            set nearest $side
            set distance $gap
        }
    }
    return $nearest
}

# Pin sides, as set and as placed
set setting_problems {}
set placed_problems  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted [target_side $name]
    if {$wanted eq ""} {
        lappend placed_problems "$name has no target side"
        continue
    }
    set given ""
    foreach {mapped side} $constrained {
        if {$mapped eq $name} {
            set given $side
            break
        }
    }
    if {$given ne $wanted} {
        lappend setting_problems "$name is set on [expr {$given eq "" ? "no side" : $given}], target $wanted"
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend placed_problems "$name is not placed"
    } elseif {[placed_side [$bterm getBBox]] ne $wanted} {
        lappend placed_problems "$name is placed on [placed_side [$bterm getBBox]], target $wanted"
    }
}
verdict settings.pin_sides $setting_problems
verdict pin_sides $placed_problems

# Supply taps
set tap_problems {}
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set taps 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    set side  [placed_side $box]
                    if {$layer ne "TopMetal1" || $side ni {north south}} {
                        lappend tap_problems "$rail tap [$bterm getName] on $layer at the $side edge"
                    }
                    incr taps
                }
            }
        }
    }
    if {$taps != $taps_per_rail} {
        lappend tap_problems "$rail has $taps taps, target $taps_per_rail"
    }

    # Sign-off feeds the rail at its listed sources, which must be the taps.
    set sources {}
    set start [string first "sources.$rail = \[" $signoff_config]
    if {$start >= 0} {
        set listed [string range $signoff_config $start [string first "\n\]" $signoff_config $start]]
        set sources [regexp -all -inline {\[\s*"TopMetal1"\s*,\s*([\d.]+)\s*,\s*([\d.]+)\s*\]} $listed]
    }
    if {[llength $sources] / 3 != $taps_per_rail} {
        lappend tap_problems "$rail has [expr {[llength $sources] / 3}] TopMetal1 sources in the sign-off configuration, target $taps_per_rail"
    }
    foreach {-> x y} $sources {
        set point_x [expr {round($x * $dbu)}]
        set point_y [expr {round($y * $dbu)}]
        set on_tap 0
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    foreach box [$pin getBoxes] {
                        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] &&
                            $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
                            set on_tap 1
                        }
                    }
                }
            }
        }
        if {!$on_tap} {
            lappend tap_problems "$rail source at ($x, $y) lies on no tap"
        }
    }
}
verdict supply_taps $tap_problems

# Utilization
set cell_area  0.0
set macro_list {}
set cell_list  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macro_list $inst
    } elseif {![$master isFiller]} {
        lappend cell_list $inst
    }
}
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set utilization_problems {}
# The 56% target holds for the routed design. The placed design still lacks
# the clock trees, hold buffers and repairs after placement, which added
# 3.4 points in run route-3, so at placement it must lie below the target
# and leave that room.
lassign $utilization_placed utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    lappend utilization_problems [format "%.1f%% of the core at placement, target %.0f%% routed, so %.0f%% to %.0f%% placed" \
        $utilization $utilization_target $utilization_low $utilization_high]
}
verdict utilization $utilization_problems [format "%.1f%%" $utilization]

# Macro rows and orientation
set orient_problems {}
set previous_bottom ""
foreach row $macro_rows {
    set orient [lindex $row 0]
    set top    ""
    set bottom ""
    foreach name [lrange $row 1 end] {
        set inst [$block findInst u_${name}.u_sram]
        if {$inst eq "NULL"} {
            lappend orient_problems "u_${name}.u_sram is missing"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            lappend orient_problems "u_${name}.u_sram is [$inst getOrient], target $orient"
        }
        set box [$inst getBBox]
        set top    [expr {$top    eq "" ? [$box yMax] : max($top, [$box yMax])}]
        set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    }
    if {$previous_bottom ne "" && $top ne "" && $top > $previous_bottom} {
        lappend orient_problems "row [lrange $row 1 end] reaches above the row to its north"
    }
    if {$bottom ne ""} {
        set previous_bottom $bottom
    }
}
verdict macro_rows $orient_problems

# Keep-outs
set halo_x ""
set halo_y ""
regexp {cut_rows[^\n]*-halo_width_x\s+([\d.]+)} $macros -> halo_x
regexp {cut_rows[^\n]*-halo_width_y\s+([\d.]+)} $macros -> halo_y
set keepout_problems {}
if {$halo_x eq "" || $halo_y eq ""} {
    lappend keepout_problems "the macro placement sets no halo"
} else {
    set margin_x [expr {round($halo_x * $dbu) - 1}]
    set margin_y [expr {round($halo_y * $dbu) - 1}]
    foreach macro $macro_list {
        set box  [$macro getBBox]
        set left   [expr {[$box xMin] - $margin_x}]
        set right  [expr {[$box xMax] + $margin_x}]
        set lower  [expr {[$box yMin] - $margin_y}]
        set upper  [expr {[$box yMax] + $margin_y}]
        foreach inst $cell_list {
            if {![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $upper && [$cell yMax] > $lower} {
                lappend keepout_problems "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
verdict keep_outs $keepout_problems [format "halo %s by %s um" $halo_x $halo_y]

# Routing layers
set layer_problems {}
set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set top_index [lsearch $layer_order $top_signal_layer]
if {![regexp {set_routing_layers\s+-signal\s+\w+-(\w+)} $routing -> routing_top]} {
    lappend layer_problems "the global router's signal layers are not set"
} elseif {[lsearch $layer_order $routing_top] > $top_index} {
    lappend layer_problems "signals are routed up to $routing_top"
}
foreach name {MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
    set value [make_value $config $name]
    if {$value ne "" && [lsearch $layer_order $value] > $top_index} {
        lappend layer_problems "$name is $value"
    }
}
# Comments in the grid script may name any layer.
regsub -all -line {^\s*#.*$} $grid "" grid_commands
foreach layer [regexp -all -inline {(?:Metal\d|TopMetal\d)} $grid_commands] {
    if {$layer ni $supply_layers} {
        lappend layer_problems "the grid uses $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} {
                lappend layer_problems "[$net getName] has a wire on $chip_layer"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set index [lsearch $layer_order [[$box getTechLayer] getName]]
            if {(!$supply && $index > $top_index) || [[$box getTechLayer] getName] eq $chip_layer} {
                lappend layer_problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers $layer_problems

# ============================================================================
# Scan
# ============================================================================

# The TAP controller, its instruction register, the mode flops and the other
# falling-edge TAP flops stay plain.
set plain_allowed {u_tap.state* u_tap.ir* u_tap.bist_mode* u_tap.bist_request* u_tap.scan_mode* u_tap.tdo* u_tap.start_pending*}

proc is_flop {master} {
    return [string match sg13g2_*df* $master]
}

proc is_scan_flop {master} {
    return [string match sg13g2_sdf* $master]
}

# Spare flops (spare_*) stay out of the chains, and a chain that reaches
# one fails below as reaching no scan flop.
set scan_problems {}
set scan_flops {}
foreach inst $cell_list {
    set master [[$inst getMaster] getName]
    if {![is_flop $master] || [string match spare_* [$inst getName]]} continue
    if {[is_scan_flop $master]} {
        dict set scan_flops [$inst getName] 0
        continue
    }
    set allowed 0
    foreach pattern $plain_allowed {
        if {[string match $pattern [$inst getName]]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend scan_problems "[$inst getName] is a plain $master"
    }
}
verdict scan_flops $scan_problems "[dict size $scan_flops] scan flops"

# Clock domain of a register pin: the clock port behind buffers, inverters
# and clock gates
proc domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[dict exists $::domains [$net getName]]} {
            return [dict get $::domains [$net getName]]
        }
        set found ""
        foreach bterm [$net getBTerms] {
            set found [$bterm getName]
        }
        if {$found ne ""} {
            dict set ::domains [$net getName] $found
            return $found
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}
set domains {}

# Next element of a chain: a scan flop's SCD or a lockup latch's D on the
# net, through buffers, or the scan-out port
proc successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $master]} {
            lappend found $inst
        } elseif {$pin eq "D" && $master eq $::lockup_master} {
            lappend found $inst
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[successors [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
            return $iterm
        }
    }
    return "NULL"
}

set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end  "scan_out\[$chain\]"
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set first_domain ""
    set last_flop ""
    set last_domain ""
    set lockup_since 0
    set reached ""
    while {1} {
        set next [successors $net]
        if {[llength $next] != 1} {
            lappend chain_problems "chain $chain stops after $length flops at [$net getName], which leads to [llength $next] chain inputs"
            break
        }
        set element [lindex $next 0]
        if {[string match scan_out* $element]} {
            set reached $element
            break
        }
        set master [[$element getMaster] getName]
        set clock_domain [domain [clock_pin $element]]
        if {$master eq $lockup_master} {
            set lockup_since 1
        } else {
            set name [$element getName]
            if {![dict exists $scan_flops $name]} {
                lappend chain_problems "chain $chain reaches $name, which is no scan flop"
                break
            }
            if {[dict get $scan_flops $name]} {
                lappend chain_problems "chain $chain passes $name a second time"
                break
            }
            dict set scan_flops $name 1
            incr length
            if {$last_domain ne "" && $clock_domain ne $last_domain && !$lockup_since} {
                lappend chain_problems "chain $chain passes from $last_domain to $clock_domain at $name without a lockup latch"
            }
            if {$first_domain eq ""} {
                set first_domain $clock_domain
            }
            set last_flop $name
            set last_domain $clock_domain
            set lockup_since 0
        }
        set net [output_net $element]
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain ends at [$element getName], whose Q is unconnected"
            break
        }
    }
    if {$reached ne "" && $reached ne $end} {
        lappend chain_problems "chain $chain ends at $reached"
    }
    if {$length && ($first_domain ne $end_domain || $last_domain ne $end_domain)} {
        lappend chain_problems "chain $chain runs from $first_domain to $last_domain, and its ports count against $end_domain"
    }
    if {[string match *sync_first* $last_flop]} {
        lappend chain_problems "chain $chain ends on the synchronizer stage $last_flop"
    }
    lappend lengths $length
}
dict for {name visited} $scan_flops {
    if {!$visited} {
        lappend chain_problems "$name is on no chain"
    }
}
set spread 0.0
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    if {$spread > $chain_spread_pct} {
        lappend chain_problems [format "chain lengths %s differ by %.1f%%" $lengths $spread]
    }
}
verdict chains $chain_problems "lengths $lengths"

# ============================================================================
# Result
# ============================================================================

close $report_file
puts "check_floorplan: $passed passed, $failed failed, $opened open"
exit [expr {$failed ? 1 : 0}]
