# ----------------------------------------------------------------------------
# check_placed.tcl
# Placed database: constraints, macros and supplies
# ----------------------------------------------------------------------------

set root    [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build flow results ihp-sg13g2 cpd_locator base]
set placed  [expr {[info exists ::env(PLACED_DB)]  ? $::env(PLACED_DB)  : "$results/3_place.odb"}]
set sdc     [expr {[info exists ::env(PLACED_SDC)] ? $::env(PLACED_SDC) : "$root/flow/cpd_locator.sdc"}]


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
        if {[string match placed.* $key] && [string first : $key] < 0} {
            lappend open_items [string range $key 7 end]
        }
    }
    close $list_file
}

set passed 0
set failed 0
set opened 0

proc verdict {item title problems} {
    if {![llength $problems]} {
        if {$item in $::open_items} {
            incr ::failed
            puts "FAIL  $item, $title: passes, so its pending row must go"
        } else {
            incr ::passed
            puts "PASS  $item, $title"
        }
        return
    }
    if {$item in $::open_items} {
        incr ::opened
        puts "OPEN  $item, $title: [llength $problems] found, listed as pending"
    } else {
        incr ::failed
        puts "FAIL  $item, $title: [llength $problems] found"
    }
    foreach problem [lrange $problems 0 9] {
        puts "        $problem"
    }
}

# ============================================================================
# Libraries and database
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {512x64 512x32 256x32} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $placed

set block [ord::get_db_block]

# ============================================================================
# Constraints that match nothing
# ============================================================================

# A query that finds nothing only warns in the timer, so every query of the
# flow's SDC is made to stop the read instead.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename sdc_$query $query
}
verdict queries "every query of the flow constraints matches" $unmatched

# ============================================================================
# Unconstrained endpoints and unclocked registers
# ============================================================================

# Scan inputs that nothing drives yet wait for the chains, which the
# floorplan check judges.
set unconstrained {}
set unstitched 0

# The reset inputs have no clock and are bounded by set_max_delay alone
# (constraints/resets.sdc), which check_timing does not count. An endpoint
# whose data starts only at them is therefore bounded, not unconstrained.
set bounded_inputs {core_rst_n ring_rst_n trst_n}
set bounded 0

proc starts_at_bounded_inputs {object} {
    set starts [get_fanin -to [get_pins $object] -flat -startpoints_only]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[get_name $start] ni $::bounded_inputs} {
            return 0
        }
        set paths [find_timing_paths -from $start -to [get_pins $object] -path_delay max]
        if {![llength $paths]} {
            return 0
        }
        foreach path $paths {
            if {[$path slack] > 1e20} {
                return 0
            }
        }
    }
    return 1
}

# Outputs without delay, registers without clock, unconstrained endpoints
# and loops
foreach error [sta::check_timing_cmd 0 1 0 1 1 1 0] {
    regsub {^Warning: There (?:are|is) \d+ } [lindex $error 0] "" kind
    foreach object [lrange $error 1 end] {
        set pin [sta::find_pin $object]
        if {$pin ne "NULL" && [$pin port_name] in {SCD SCE} && [$pin net] eq "NULL"} {
            incr unstitched
            continue
        }
        if {$pin ne "NULL" && [string match "*unconstrained endpoint*" $kind]
            && [starts_at_bounded_inputs $object]} {
            incr bounded
            continue
        }
        lappend unconstrained "[string trimright $kind .]: $object"
    }
}
if {$unstitched} {
    puts "note  $unstitched scan pins have no driver yet"
}
if {$bounded} {
    puts "note  $bounded endpoints are bounded only by set_max_delay from [join $bounded_inputs {, }]"
}
verdict endpoints "every endpoint and register is constrained" $unconstrained

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set illegal {}
if {[llength $macros] != 14} {
    lappend illegal "[llength $macros] macros placed, 14 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend illegal "$name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macros "every macro is fixed, inside the core, on grid and apart" $illegal

# ============================================================================
# Supplies
# ============================================================================

set supplies {VDD POWER VSS GROUND}
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach {name type} $supplies {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "net $name is missing or not $type"
    } elseif {![llength [$net getBTerms]]} {
        lappend unconnected "net $name has no block pin"
    } elseif {![llength [$net getSWires]]} {
        lappend unconnected "net $name has no grid"
    }
}
verdict supplies "every supply pin is on its rail, and each rail has pins and a grid" $unconnected

foreach {name type} $supplies {
    set grid_faults {}
    if {[catch {check_power_grid -net $name} message]} {
        lappend grid_faults $message
    }
    verdict grid_$name "the grid of $name reaches every instance" $grid_faults
}

# ============================================================================
# Result
# ============================================================================

puts "check_placed: $passed passed, $failed failed, $opened open"
exit [expr {$failed ? 1 : 0}]
