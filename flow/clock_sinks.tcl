# =============================================================================
# clock_sinks.tcl
# Clock sinks moved toward the median arrival
# =============================================================================

# The tree builder hangs some registers and leaf buffers on nets far from
# their driver or one level too high, and these set the skew. Each such sink
# is moved to a nearby net of the same tree whose arrival brings its
# registers nearest the median arrival of their clock, in a few rounds with
# the timing measured again after each.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set reach     [expr {400 * $dbu}]
set tolerance 0.06
set fanout    8
set rounds    4

source [file join [file dirname [info script]] clock_pins.tcl]

proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [clock_output $inst] eq ""
                  && ([$master isSequential] || [string match sg13g2_dllrq* [$master getName]])}]
}

proc pin_name {term} {
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc arrival {term} {
    return [get_property [get_pins [pin_name $term]] arrival_max_rise]
}

# Tree root above a net through buffers: a clock gate or the port, none
# under an inverter, whose registers take the other edge
proc tree_root {net} {
    set driver [clock_driver $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set input [clock_input [$driver getInst]]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
        set driver [clock_driver $net]
    }
    if {$driver eq ""} {
        return [$net getName]
    }
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[$driver getInst] getName]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spread of every clock, summed, to judge a round
proc total_spread {times_by_clock} {
    set total 0.0
    dict for {clock_name times} $times_by_clock {
        set total [expr {$total + [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
    return $total
}

set moved_total 0
set last_moves {}
set last_spread ""
for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement

    # Tree nets and their loads
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [clock_driver $net] ne ""} {
            lappend nets $net
        }
    }

    # Items: leaf buffers with their registers, and registers on nets that
    # also drive buffers or a gate. A leaf buffer only moves onto a net that
    # still branches, so that leaf buffers never drive one another.
    set items {}
    set registers_by_clock [dict create]
    set taps {}
    foreach net $nets {
        set driver [clock_driver $net]
        set root   [tree_root $net]
        if {$root eq ""} {
            continue
        }
        set loads {}
        set leaf 1
        foreach term [$net getITerms] {
            if {$term eq $driver || ![$term isInputSignal]} {
                continue
            }
            lappend loads $term
            if {[clock_output [$term getInst]] ne ""} {
                set leaf 0
            }
        }
        if {![llength $loads]} {
            continue
        }
        set clock_name [get_name [lindex [get_property [get_pins [pin_name [lindex $loads 0]]] clocks] 0]]

        # Only clock buffers take further loads, because a gate's weak
        # output slows its whole tree with each one.
        if {[is_buffer [$driver getInst]]} {
            lappend taps [list $net [arrival $driver] [[$driver getInst] getLocation] $root [llength $loads] $leaf $clock_name]
        }
        if {$leaf && [is_buffer [$driver getInst]]} {
            set times {}
            foreach term $loads {
                if {[is_register [$term getInst]]} {
                    lappend times [arrival $term]
                }
            }
            if {![llength $times]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set input [clock_input [$driver getInst]]
            if {$input ne ""} {
                lappend items [list $input $mean [arrival $input] $root $clock_name]
            }
            dict lappend registers_by_clock $clock_name {*}$times
        } else {
            foreach term $loads {
                if {[is_register [$term getInst]]} {
                    set time [arrival $term]
                    lappend items [list $term $time $time $root $clock_name]
                    dict lappend registers_by_clock $clock_name $time
                }
            }
        }
    }

    # A round that widened the spread is taken back, and the moves end.
    set spread [total_spread $registers_by_clock]
    if {$last_spread ne "" && $spread >= $last_spread} {
        foreach move [lreverse $last_moves] {
            lassign $move term net
            $term disconnect
            $term connect $net
        }
        incr moved_total [expr {-[llength $last_moves]}]
        utl::info FLW 963 [format "round %d widened the spread to %.3f ns and is taken back" [expr {$round - 1}] $spread]
        break
    }
    if {$round > $rounds} {
        break
    }
    set last_spread $spread
    set last_moves {}

    # Median register arrival per clock
    set medians [dict create]
    dict for {clock_name times} $registers_by_clock {
        set times [lsort -real $times]
        dict set medians $clock_name [lindex $times [expr {[llength $times] / 2}]]
    }

    # Load count per tap net, kept up to date as sinks move
    set load_count [dict create]
    foreach tap $taps {
        dict set load_count [[lindex $tap 0] getName] [lindex $tap 4]
    }

    set moved 0
    foreach item $items {
        lassign $item term mean input root clock_name
        set target [dict get $medians $clock_name]
        set error  [expr {$mean - $target}]
        if {abs($error) <= 2 * $tolerance} {
            continue
        }
        set inst   [$term getInst]
        set place  [$inst getLocation]
        set own    [$term getNet]
        set output [clock_output $inst]
        set goal   [expr {$target - ($mean - $input)}]

        set best ""
        set best_error [expr {abs($error)}]
        foreach tap $taps {
            lassign $tap net time location tap_root count leaf tap_clock
            if {$tap_root ne $root || $net eq $own || ($output ne "" && $leaf)} {
                continue
            }
            if {[dict get $load_count [$net getName]] >= $fanout} {
                continue
            }
            set span [distance $place $location]
            if {$span > $reach} {
                continue
            }
            # No tap across a macro: the wire would run round the macro
            # row, and a sample store register hung 900 um from its new
            # buffer so read 0.29 ns of slew at global route (trial t12)
            if {[clock_crosses_macro {*}$place {*}$location]} {
                continue
            }
            # Wire delay of about 0.3 ps per um, and a small charge for a
            # load on a net that still branches
            set estimate [expr {$time + 0.0003 * $span / $dbu}]
            set cost [expr {abs($estimate - $goal) + ($leaf ? 0.0 : 0.03)}]
            if {$cost < $best_error - $tolerance} {
                set best $net
                set best_error $cost
            }
        }
        if {$best ne ""} {
            dict incr load_count [$own getName] -1
            dict incr load_count [$best getName]
            lappend last_moves [list $term $own]
            $term disconnect
            $term connect $best
            incr moved
        }
    }
    incr moved_total $moved
    set summary {}
    dict for {clock_name median} $medians {
        set times [dict get $registers_by_clock $clock_name]
        lappend summary [format "%s median %.3f ns, %.3f to %.3f ns" $clock_name $median \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    utl::info FLW 962 "round $round: [join $summary {; }], $moved sinks moved"
    if {!$moved} {
        break
    }
}
estimate_parasitics -placement
utl::info FLW 961 "$moved_total clock sinks moved toward the median arrival"
