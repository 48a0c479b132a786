# =============================================================================
# clock_balance.tcl
# Clock group balance on the estimated and routed tree
# =============================================================================

# The tree builder balances its branches on placement estimates, and
# routing made wire-heavy branches up to 0.38 ns faster (route-5: register
# skew 0.889 ns on core_clk). Here the arrival range of every group of
# registers below a band buffer or a clock gate is centred on one time,
# measured on the extracted routing, by moving the group's root to another
# net of the trunk above it and padding it with buffers. The SRAM branches
# then get the lead on the new register mean. At the tree stage (round cts)
# the same is done on the placement estimate, where a late group may also
# take a feed from an earlier trunk net, and the SRAM branches are left to
# flow/macro_clock.tcl. A group or SRAM within the dead band keeps its
# tap, so that a later round only mends what the previous one left.
# A group root moves only to a tree net of its own band whose driver stands
# within 400 um. Moves over longer wires and across macro stacks were
# misread by up to 0.4 ns once routed, since a clock gate's delay follows
# the slew at its input (route-10, first round).
set ::balance_clocks        {core_clk}
set ::balance_dead_band     0.04
set ::balance_lead          0.65
set ::balance_reach         400.0
set ::balance_beside        150.0
set ::balance_window        0.34
set ::balance_sram_reach    1200.0
set ::balance_feed_reach    1600.0
set ::balance_pad_delay     0.100
set ::balance_cts_pad_delay 0.12
set ::balance_fanout        8
set ::balance_master        [[ord::get_db] findMaster sg13g2_buf_8]
set ::balance_wire_master   [[ord::get_db] findMaster sg13g2_buf_16]

# The last round of repair (::balance_sram_only set by flow/eco.tcl) moves
# no register group, so that its hold repair reads routed register clocks.
# It moves only an SRAM branch that leads by less than 0.57 ns (0.08 ns
# short of the wanted lead, 0.02 ns inside the target of 0.55 to 0.75 ns),
# and only earlier, which widens the hold margin at that SRAM's inputs.
if {![info exists ::balance_sram_only]} {
    set ::balance_sram_only 0
}
set ::balance_sram_dead_band [expr {$::balance_sram_only ? 0.08 : $::balance_dead_band}]

# Pads carry the round's name: the repair round locks every cell whose name
# it had read before its edits, and a new pad that took a removed pad's name
# was locked on top of its root (route-6, second round, DPL-0005).
if {![info exists ::balance_round]} {
    set ::balance_round [expr {[info exists ::eco_dir] ? [file tail $::eco_dir] : "balance"}]
}

source [file join [file dirname [info script]] clock_pins.tcl]

proc balance_pin {term} {
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc balance_arrival {term} {
    set arrival [get_property [get_pins [balance_pin $term]] arrival_max_rise]
    if {$arrival eq ""} {
        utl::error FLW 980 "no arrival at [balance_pin $term]"
    }
    return $arrival
}

proc balance_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Group roots: band buffers of the tree and clock gates
proc balance_is_root {inst} {
    if {[string match clock_region_buffer_* [$inst getName]]} {
        return 1
    }
    return [expr {[[$inst getMaster] isSequential] && [clock_output $inst] ne ""}]
}

# Pads belong to the root they delay, and a move takes them off again, so
# nothing else may tap their nets
proc balance_is_pad {inst} {
    return [string match *_balance_pad_* [$inst getName]]
}

proc balance_is_sram_buffer {inst} {
    return [string match *_sram_clock_buffer [$inst getName]]
}

# Logic bands
# A clock wire that crosses a macro stack runs around it, since only
# Metal5 passes over the SRAMs and the clock nets' vertical layer does not.
# Route-11 put three SRAM read gates 500 um across a stack from their tap
# and routed them 0.35 ns later than estimated. A root therefore takes a tap
# in its own band, split at the middle of every stack that touches neither
# core edge.
set ::balance_cuts {}
apply {{} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    set stacks {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $stacks] && $low <= [lindex $stacks end 1] + 10 * $dbu} {
            lset stacks end 1 [expr {max([lindex $stacks end 1], $high)}]
        } else {
            lappend stacks [list $low $high]
        }
    }
    foreach stack $stacks {
        lassign $stack low high
        if {$low > [$core yMin] + $dbu && $high < [$core yMax] - $dbu} {
            lappend ::balance_cuts [expr {($low + $high) / 2}]
        }
    }
}}

proc balance_band {term} {
    lassign [$term getAvgXY] found x y
    return [balance_band_at $y]
}

proc balance_band_at {y} {
    set band 0
    foreach cut $::balance_cuts {
        if {$y > $cut} {
            incr band
        }
    }
    return $band
}

proc balance_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Delay that a new connection of a given length adds at the pin it drives.
# On route-6's second round the routed wires of moved roots and first pads
# took 0.05 ns per mm, and the slow edge at their end made the cell behind
# them 0.04 to 0.09 ns slower than a pad within a chain (0.100 ns); over
# seven moves of 150 to 920 um the sum came to about 0.04 ns plus 0.08 ns
# per mm.
proc balance_connection_delay {distance} {
    if {$distance < 50.0} {
        return [expr {0.00008 * $distance}]
    }
    return [expr {0.04 + 0.00008 * $distance}]
}

# The group root above a register's clock pin, or the net at the top of
# the tree for a register that has none
proc balance_root_of {term} {
    set net [$term getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[balance_is_root $inst]} {
            return $inst
        }
        set input [clock_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
}

# The net that starts a root's gating context: the clock port's net or the
# output of the nearest clock gate above it
proc balance_context {inst} {
    set net [[clock_input $inst] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set above [$driver getInst]
        if {![balance_is_buffer $above]} {
            return $net
        }
        set net [[clock_input $above] getNet]
    }
}

# Clock nets below a net, reached through buffers, with SRAM branches left
# out. The trunk of a gating context (whole 0) stops at group roots and
# pads. The whole ungated tree (whole 1) takes in the band trees, and the
# trees behind pads, while the pads' own nets are left out.
proc balance_nets {start whole} {
    set found {}
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_pad [$driver getInst]]} {
            lappend found $net
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![balance_is_buffer $inst] || [balance_is_sram_buffer $inst]} {
                continue
            }
            if {!$whole && ([balance_is_root $inst] || [balance_is_pad $inst])} {
                continue
            }
            set output [clock_output $inst]
            if {$output ne ""} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Arrival at the output of a net's driver, or at the nearest load of a
# port's net
proc balance_net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [balance_arrival $driver]
    }
    set times {}
    foreach term [$net getITerms] {
        lappend times [balance_arrival $term]
    }
    return [tcl::mathfunc::min {*}$times]
}

proc balance_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A buffer left without loads by a move is removed, and so on upwards
proc balance_prune {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [balance_loads $net] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![balance_is_buffer $inst]} {
            break
        }
        set above [[clock_input $inst] getNet]
        utl::info FLW 981 "[$inst getName] drives nothing after the moves and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Pads between a root's input and its tap: count buffers, ending on the
# root's input, all placed at the root. With isolate set, the first pad
# stands beside the tap net's driver instead and drives the long wire to
# the root, so that the tap net gains only a short connection; with
# isolate 1 only where the tap changes, with 2 always (SRAM branches). A branch
# that hung its wire on a shared tap net made the other loads of that net
# late: WB3's branch moved onto WB2's tap net made WB2's clock 0.29 ns
# later (trial route-6-eco4b).
proc balance_connect {input tap count prefix {isolate 0}} {
    set block [ord::get_db_block]
    set old [$input getNet]
    set isolate [expr {$isolate == 2 || ($isolate && $tap ne $old)}]
    if {$old ne "NULL"} {
        $input disconnect
    }
    set inst [$input getInst]
    lassign [$inst getLocation] x y
    set net $tap
    set number 0
    for {set pad 1} {$pad <= $count} {incr pad} {
        while {[$block findInst [set name "${prefix}_pad_${::balance_round}_[incr number]"]] ne "NULL"} {}
        # A pad drives the next pad or the root beside it, where
        # sg13g2_buf_8 is as fast as sg13g2_buf_16 (0.124 against 0.123 ns
        # into its own input at the slow corner) for half its input
        # capacitance. In route-13r's correlation run 52 pads of
        # sg13g2_buf_16 drew 1.03 mW of the clock network's 10.45 mW, and
        # route-14 ended its rounds with 93 of them. An
        # isolating first pad drives the long wire to the root, and keeps
        # sg13g2_buf_16.
        set master [expr {$isolate && $pad == 1 ? $::balance_wire_master : $::balance_master}]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        if {$isolate && $pad == 1} {
            lassign [[[$tap getFirstOutput] getInst] getLocation] px py
            $buffer setLocation $px $py
        } else {
            $buffer setLocation $x $y
        }
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $input connect $net
    if {$old ne "NULL" && $old ne $tap} {
        balance_prune $old
    }
}

# Pads of an earlier move are taken off before a new one, up to a pad whose
# net has other loads (an SRAM branch of an earlier round). The net left on
# the input is returned with the arrival measured where it entered the
# chain, while that connection is still the routed one. With dry set,
# nothing is taken off.
proc balance_unpad {input {dry 0}} {
    set net [$input getNet]
    set entry $input
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_pad [$driver getInst]] || [balance_loads $net] > 1} {
            break
        }
        set entry [[$driver getInst] findITerm A]
        set net [$entry getNet]
    }
    set arrival ""
    set key [balance_pin $entry]
    if {[dict exists $::balance_routed $key] && [dict get $::balance_routed $key] eq [$net getName]} {
        set arrival [balance_arrival $entry]
    }
    set top $net
    if {$dry} {
        return [list $net $arrival]
    }
    set net [$input getNet]
    while {$net ne $top} {
        set pad [[$net getFirstOutput] getInst]
        set above [[clock_input $pad] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $above
        set net $above
    }
    return [list $net $arrival]
}

# Pads above a root's input, and whether the chain starts with a feed (a
# pad of the wire master beside its tap's driver)
proc balance_chain {input} {
    set net [$input getNet]
    set count 0
    set fed 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_pad [$driver getInst]] || [balance_loads $net] > 1} {
            return [list $count $fed]
        }
        set pad [$driver getInst]
        incr count
        set fed [expr {[$pad getMaster] eq $::balance_wire_master}]
        set net [[$pad findITerm A] getNet]
    }
}

proc balance_fed {input} {
    return [lindex [balance_chain $input] 1]
}

# The tap and pad count that bring a root's input nearest a wanted arrival,
# with the pad delay measured on the master beside the root. With isolate
# set, a net other than the known one is taken through one pad at least
# (see balance_connect).
proc balance_choose {input candidates wanted pad_delay known {reach ""} {isolate 0} {banded 1}} {
    if {$reach eq ""} {
        set reach $::balance_reach
    }
    lassign $known known_net known_arrival
    set best {}
    set band [balance_band $input]

    # On the routed tree, a net whose driver stands beside the known tap's
    # driver reaches the root over the same path, so its connection takes
    # the measured delay of the known one, across a stack too.
    set beside_driver ""
    if {$::balance_round ne "cts" && $known_net ne "" && $known_net ne "NULL" && $known_arrival ne ""} {
        set beside_driver [$known_net getFirstOutput]
        if {$beside_driver ne "NULL"} {
            set beside_wire [expr {$known_arrival - [balance_net_arrival $known_net]}]
        } else {
            set beside_driver ""
        }
    }
    foreach net $candidates {
        if {[balance_loads $net] >= $::balance_fanout && $net ne [$input getNet]} {
            continue
        }
        # The clock port's own net would run from the edge of the block
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }

        # A clock gate (sg13g2_slgcp_1) drives its own tree and little
        # more: a group root moved onto the engine's gate output made the
        # gate 0.16 ns slower and the 481 registers below it 0.22 ns later
        # (run route-7a, third round).
        if {[[[$driver getInst] getMaster] isSequential] && $net ne $known_net} {
            continue
        }
        # An SRAM branch (isolate 2) takes no new net across a macro
        # stack, not even one beside its present tap: DL3's branch crossed
        # R4 from band C in every round of route-14, and came 0.26 to
        # 0.34 ns later than estimated each time, since its wire runs
        # round the macro row and slows the pad behind it.
        set beside [expr {$beside_driver ne "" && $net ne $known_net && $isolate != 2
                          && [balance_distance $beside_driver $driver] <= $::balance_beside}]
        if {$banded && [balance_band $driver] != $band && !$beside} {
            lassign [[$driver getInst] getLocation] dx dy
            lassign [[$input getInst] getLocation] ix iy
            if {$banded != 2 || [clock_crosses_macro $dx $dy $ix $iy]} {
                continue
            }
        }
        set distance [balance_distance $driver $input]
        if {$distance > $reach && $net ne [$input getNet] && !$beside} {
            continue
        }
        if {$net eq $known_net && $known_arrival ne ""} {
            set arrival $known_arrival
        } elseif {$beside} {
            set arrival [balance_net_arrival $net]
            if {![string is double -strict $arrival] || abs($arrival) > 100.0} {
                continue
            }
            set arrival [expr {$arrival + $beside_wire}]
        } else {
            set arrival [balance_net_arrival $net]
            # A net that no clock reaches any longer has no usable arrival
            if {![string is double -strict $arrival] || abs($arrival) > 100.0} {
                continue
            }
            set arrival [expr {$arrival + [balance_connection_delay $distance]}]
        }
        set least [expr {($isolate == 2 || ($isolate && $net ne $known_net)) ? 1 : 0}]
        if {$arrival + $least * $pad_delay > $wanted + $pad_delay / 2.0} {
            continue
        }
        set count [expr {max($least, round(($wanted - $arrival) / $pad_delay))}]
        set error [expr {abs($arrival + $count * $pad_delay - $wanted)}]
        set cost  [expr {$error + 0.01 * $count + 0.00002 * $distance}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net $count $error]
        }
    }
    return $best
}

# An SRAM branch, or a group on a feed, keeps its long wire on the routed
# tree: its feed moves only between the present tap and the nets beside
# that tap's driver, and pads are added or taken off, so the measured delay
# from the feed's input to the branch buffer holds. A branch moved to a far tap misread that wire
# by 0.1 to 0.3 ns, and three rounds left DL1's lead at 0.04 ns (route-13r).
proc balance_choose_sram {input candidates wanted pad_delay known} {
    lassign $known known_net known_arrival
    if {$::balance_round eq "cts" || $known_arrival eq "" || $known_net eq "NULL"} {
        return {}
    }
    set known_driver [$known_net getFirstOutput]
    if {$known_driver eq "NULL"} {
        return {}
    }
    set chain [expr {[balance_arrival $input] - $known_arrival}]
    set present 0
    set net [$input getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_pad [$driver getInst]]} {
            break
        }
        incr present
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set known_out [balance_net_arrival $known_net]
    set best {}
    foreach net [concat [list $known_net] $candidates] {
        if {$net ne $known_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]
                || [balance_loads $net] >= $::balance_fanout
                || [balance_distance $known_driver $driver] > $::balance_beside
                || [balance_band $driver] != [balance_band $input]} {
                continue
            }
            set arrival [balance_net_arrival $net]
            if {![string is double -strict $arrival] || abs($arrival) > 100.0} {
                continue
            }
            set entry [expr {$arrival + $known_arrival - $known_out}]
        } else {
            set entry $known_arrival
        }
        set bare  [expr {$entry + $chain - $present * $pad_delay}]
        set count [expr {max(1, round(($wanted - $bare) / $pad_delay))}]
        set error [expr {abs($bare + $count * $pad_delay - $wanted)}]
        set cost  [expr {$error + 0.01 * $count}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net $count $error]
        }
    }
    return $best
}

proc balance_registers {clock} {
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL" || [[[$term getInst] getMaster] isBlock]} {
            continue
        }
        lappend registers $term
    }
    return $registers
}

# Register groups by root, with their mean arrival
proc balance_groups {clock} {
    set groups [dict create]
    foreach term [balance_registers $clock] {
        set root [balance_root_of $term]
        if {$root eq "" && $::balance_round ne "cts" && [string match spare_* [[$term getInst] getName]]} {
            continue
        }
        set key [expr {$root eq "" ? "-" : [$root getName]}]
        dict lappend groups $key [balance_arrival $term]
    }
    set result [dict create]
    dict for {key times} $groups {
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        dict set result $key [list [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

proc balance_summary {clock stage} {
    set all {}
    foreach term [balance_registers $clock] {
        lappend all [balance_arrival $term]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    utl::info FLW 982 [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $stage [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        $mean [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    return $mean
}

# The common centre for the groups' arrival ranges. The skew is the spread
# over all registers, so each group's range, not its mean, is centred. The
# weighted median of the centres is taken, and moved where that keeps the
# registers that hang on the trunk itself (group "-", which no move shifts)
# inside the widest group's range.
proc balance_target {groups} {
    set entries {}
    set total 0
    set half 0.0
    set fixed {}
    dict for {key figures} $groups {
        lassign $figures count mean low high
        if {$key eq "-"} {
            set fixed [list $low $high]
            continue
        }
        lappend entries [list [expr {($low + $high) / 2.0}] $count]
        incr total $count
        set half [expr {max($half, ($high - $low) / 2.0)}]
    }
    set sum 0
    foreach entry [lsort -real -index 0 $entries] {
        incr sum [lindex $entry 1]
        if {2 * $sum >= $total} {
            set centre [lindex $entry 0]
            break
        }
    }
    if {[llength $fixed]} {
        lassign $fixed low high
        if {$high - $low <= 2.0 * $half} {
            set centre [expr {min(max($centre, $high - $half), $low + $half)}]
        } else {
            set centre [expr {($low + $high) / 2.0}]
        }
    }
    return $centre
}

# Spare flops
# The spare flops join core_clk after global placement, and those left on
# a net of their own got a small tree that the band trees do not balance
# (route-13: four of them at 2.18 ns, below every group, where the
# balance's centre followed them). On the routed tree each spare flop that
# has no group root joins the band-tree net in its band, within 300 um and
# below the fanout limit, whose registers arrive nearest the median, or
# else takes pads toward the median where it stands. Spare flops without a
# group root do not set the routed groups' centre.
proc balance_spares {clock} {
    set registers [balance_registers $clock]
    set times {}
    foreach term $registers {
        lappend times [balance_arrival $term]
    }
    set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]

    set nets {}
    foreach term $registers {
        set root [balance_root_of $term]
        if {$root eq "" || ![string match clock_region_buffer_* [$root getName]]} {
            continue
        }
        set net [$term getNet]
        if {![dict exists $nets $net]} {
            dict set nets $net [balance_arrival $term]
        }
    }
    set moved 0
    set padded 0
    foreach term $registers {
        if {![string match spare_* [[$term getInst] getName]] || [balance_root_of $term] ne ""} {
            continue
        }
        set best {}
        dict for {net arrival} $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [balance_loads $net] >= $::balance_fanout
                || [balance_band $driver] != [balance_band $term]
                || [balance_distance $driver $term] > 300.0} {
                continue
            }
            set error [expr {abs($arrival - $median)}]
            if {$best eq {} || $error < [lindex $best 0]} {
                set best [list $error $net]
            }
        }
        if {$best ne {}} {
            set old [$term getNet]
            $term disconnect
            $term connect [lindex $best 1]
            balance_prune $old
            incr moved
            continue
        }

        # No band-tree net near: padded toward the median where it stands
        set arrival [balance_arrival $term]
        set pads [expr {int(round(($median - $arrival) / $::balance_pad_delay))}]
        if {$pads > 0} {
            balance_connect $term [$term getNet] $pads [string map {. _} [[$term getInst] getName]]_balance
            incr padded
        }
    }
    utl::info FLW 989 "$moved spare flops moved onto band-tree nets, $padded padded where they stand"
}

# Early leaves padded
# At the tree stage a leaf buffer whose registers arrive well ahead of the
# rest of their group takes pads before its input, so that the group's range
# closes before its root is centred. The band S tree spread its 46 registers
# over 0.36 ns (trial h1), which no move of its root can mend. Only leaves
# that drive registers alone are padded, and none past the group's median.
proc balance_leaves {clock} {
    set block [ord::get_db_block]
    set times [dict create]
    set leaves [dict create]
    foreach term [balance_registers $clock] {
        set root [balance_root_of $term]
        set driver [[$term getNet] getFirstOutput]
        if {$root eq "" || $driver eq "NULL"} {
            continue
        }
        set arrival [balance_arrival $term]
        dict lappend times [$root getName] $arrival
        set leaf [$driver getInst]
        if {$leaf ne $root && [balance_is_buffer $leaf] && ![balance_is_pad $leaf]} {
            dict lappend leaves [$leaf getName] [list [$root getName] $arrival]
        }
    }
    set padded 0
    dict for {name entries} $leaves {
        set leaf [$block findInst $name]
        set driven 0
        foreach term [[[clock_output $leaf] getNet] getITerms] {
            if {[$term isInputSignal] && [clock_output [$term getInst]] ne ""} {
                set driven 1
            }
        }
        if {$driven} {
            continue
        }
        set group [lsort -real [dict get $times [lindex $entries 0 0]]]
        set median [lindex $group [expr {[llength $group] / 2}]]
        set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
        set pads [expr {int(($median - $high) / $::balance_cts_pad_delay + 0.3)}]
        if {$pads < 1} {
            continue
        }
        set input [clock_input $leaf]
        balance_connect $input [$input getNet] $pads [string map {. _} $name]_balance
        incr padded
    }
    utl::info FLW 979 "$padded early leaf buffers padded toward their group's median"
}

proc balance_clock {clock} {
    set block [ord::get_db_block]
    set pad_delay [expr {$::balance_round eq "cts" ? $::balance_cts_pad_delay : $::balance_pad_delay}]
    if {$::balance_round ne "cts" && !$::balance_sram_only} {
        balance_spares $clock
    }

    # Clock inputs as routed
    set ::balance_routed [dict create]
    foreach inst [$block getInsts] {
        set input [clock_input $inst]
        if {$input ne ""} {
            dict set ::balance_routed [balance_pin $input] [[$input getNet] getName]
        }
    }
    balance_summary $clock "before balance"
    if {$::balance_round eq "cts"} {
        balance_leaves $clock
    }

    # Register groups
    # One pass on the routed tree: in this session a new wire has no
    # parasitics and a pad reads 0.12 ns against 0.100 once routed, so a
    # second pass measured on the edits overshot (route-6, second round).
    # The next round measures the routed result instead. At the tree stage
    # the edits are estimated like the rest of the tree, so four passes
    # follow the load that moved roots add to their taps (eight read gates
    # on one delay net made it 0.13 ns slower in trial h1's first run).
    set wires [dict create]
    set passes [expr {$::balance_sram_only ? 0 : ($::balance_round eq "cts" ? 4 : 1)}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        if {$::balance_round eq "cts"} {
            estimate_parasitics -placement
        }
        set groups [balance_groups $clock]
        dict for {key figures} $groups {
            if {[dict exists $wires $key]} {
                lassign $figures count mean low high
                set wire [dict get $wires $key]
                dict set groups $key [list $count [expr {$mean + $wire}] [expr {$low + $wire}] [expr {$high + $wire}]]
            }
        }
        # The centre is kept from the first pass at the tree stage, since
        # pads added in one pass pulled the next pass's median 0.09 ns later
        # (trial h1)
        if {$pass == 0 || $::balance_round ne "cts"} {
            set target [balance_target $groups]
        }
        utl::info FLW 987 [format "%s pass %d: group ranges centred on %.3f ns" $clock [expr {$pass + 1}] $target]
        set moved 0
        dict for {key figures} $groups {
            lassign $figures count mean low high
            set offset [expr {$target - ($low + $high) / 2.0}]
            if {$key eq "-" || abs($offset) <= $::balance_dead_band} {
                continue
            }

            # On the routed tree a group inside the window keeps its tap,
            # since every move is misread by up to 0.1 ns once routed, and
            # a third round that moved 37 groups by 0.04 to 0.2 ns took the
            # spread from 0.377 to 0.488 ns (route-14).
            if {$::balance_round ne "cts" && $low >= $target - $::balance_window / 2.0
                && $high <= $target + $::balance_window / 2.0} {
                continue
            }
            set root  [$block findInst $key]
            set input [clock_input $root]
            set unrouted [expr {[dict exists $wires $key] ? [dict get $wires $key] : 0.0}]
            set wanted [expr {[balance_arrival $input] + $offset + $unrouted}]
            set candidates [balance_nets [balance_context $root] 0]

            # Later passes at the tree stage first try the pad count alone
            # on the present tap, which the estimate predicts well, since a
            # move changes the load on two nets and was misjudged by up to
            # 0.2 ns in trial h1
            if {$::balance_round eq "cts" && $pass > 0} {
                lassign [balance_chain $input] present fed
                set pads [expr {$present + round($offset / $::balance_cts_pad_delay)}]
                if {$pads != $present && $pads >= $fed} {
                    set tap [lindex [balance_unpad $input] 0]
                    balance_connect $input $tap $pads [string map {. _} $key]_balance [expr {$fed ? 2 : 0}]
                    incr moved
                    utl::info FLW 984 [format "%-46s %4d registers, %.3f to %.3f ns, %+.3f ns: tap %s and %d pads" \
                        $key $count $low $high $offset [$tap getName] $pads]
                    continue
                }
            }
            # A group on a feed keeps its long wire on the routed tree, and
            # only its pads change, as for an SRAM branch
            if {$::balance_round ne "cts" && [balance_fed $input]} {
                set known [balance_unpad $input 1]
                set choice [balance_choose_sram $input $candidates $wanted $pad_delay $known]
                if {$choice ne {}} {
                    lassign $choice cost tap pads error
                    balance_unpad $input
                    balance_connect $input $tap $pads [string map {. _} $key]_balance 2
                    incr moved
                    utl::info FLW 988 [format "%-46s %4d registers, %.3f to %.3f ns, %+.3f ns: feed on %s and %d pads" \
                        $key $count $low $high $offset [$tap getName] $pads]
                    continue
                }
            }
            set known [balance_unpad $input]
            set choice [balance_choose $input $candidates $wanted $pad_delay $known]

            # A late group that no tap of its band within reach serves
            # takes a feed from an earlier trunk net, placed beside that
            # net's driver, with its long wire kept out of the macro stacks.
            # The lowest net above its present tap that is early enough comes
            # first, so that its paths to the groups beside it part as low in
            # the tree as they can: band S's tree fed from the far half of the
            # trunk put 0.15 ns of derate on the reference generator's paths
            # (trial h1).
            if {$::balance_round eq "cts" && $offset < 0.0 && ($choice eq {} || [lindex $choice 3] > $::balance_dead_band)} {
                set fed {}
                set net [$input getNet]
                while {[set driver [$net getFirstOutput]] ne "NULL" && [set upper [clock_input [$driver getInst]]] ne ""} {
                    set net [$upper getNet]
                    if {$net in $candidates} {
                        set fed [balance_choose $input [list $net] $wanted $pad_delay $known $::balance_feed_reach 2 2]
                        if {$fed ne {} && [lindex $fed 3] <= $pad_delay / 2.0 && [lindex $fed 2] <= 3} {
                            break
                        }
                        set fed {}
                    }
                }
                if {$fed eq {}} {
                    set fed [balance_choose $input $candidates $wanted $pad_delay $known $::balance_feed_reach 2 2]
                }
                if {$fed ne {} && ($choice eq {} || [lindex $fed 3] < [lindex $choice 3])} {
                    lassign $fed cost tap pads error
                    balance_connect $input $tap $pads [string map {. _} $key]_balance 2
                    incr moved
                    utl::info FLW 988 [format "%-46s %4d registers, %.3f to %.3f ns, %+.3f ns: feed on %s and %d pads" \
                        $key $count $low $high $offset [$tap getName] $pads]
                    continue
                }
            }
            # No tap in the root's band: on the routed tree it keeps its
            # net, padded anew. At the tree stage it is left alone, since
            # the estimate of a wire across a stack is not good enough.
            if {$choice eq {} && $::balance_round ne "cts"} {
                set choice [balance_choose $input [list [$input getNet]] $wanted $pad_delay $known "" 0 0]
            }
            if {$choice eq {}} {
                utl::warn FLW 983 "no tap within $::balance_reach um for $key"
                continue
            }
            lassign $choice cost tap pads error
            set driver [$tap getFirstOutput]
            if {$::balance_round ne "cts" && $driver ne "NULL" && ($pads > 0 || $tap ne [$input getNet])} {
                dict set wires $key [balance_connection_delay [balance_distance $driver $input]]
            }
            balance_connect $input $tap $pads [string map {. _} $key]_balance
            incr moved
            utl::info FLW 984 [format "%-46s %4d registers, %.3f to %.3f ns, %+.3f ns: tap %s and %d pads" \
                $key $count $low $high $offset [$tap getName] $pads]
        }
        if {!$moved} {
            break
        }
    }
    if {$::balance_round eq "cts"} {
        estimate_parasitics -placement
    }
    set mean [balance_summary $clock "after balance"]

    # SRAM branches
    # At the tree stage flow/macro_clock.tcl fits their pads once the groups
    # are centred.
    if {$::balance_round eq "cts"} {
        return
    }
    set wanted_sram [expr {$mean - $::balance_lead}]
    foreach port [get_property [get_clocks $clock] sources] {
        set ungated [balance_nets [[$block findBTerm [get_full_name $port]] getNet] 1]
    }
    foreach inst [$block getInsts] {
        if {![balance_is_sram_buffer $inst]} {
            continue
        }
        set output [clock_output $inst]
        set sram_pin ""
        foreach term [[$output getNet] getITerms] {
            if {[$term isInputSignal]} {
                set sram_pin $term
                break
            }
        }
        set arrival [balance_arrival $sram_pin]
        set offset [expr {$wanted_sram - $arrival}]
        if {abs($offset) <= $::balance_sram_dead_band || ($::balance_sram_only && $offset > 0.0)} {
            continue
        }
        set input [$inst findITerm A]
        set wanted [expr {[balance_arrival $input] + $offset}]
        set known [balance_unpad $input 1]
        set choice [balance_choose_sram $input $ungated $wanted $pad_delay $known]
        if {$choice eq {} || [lindex $choice 3] > 0.05} {
            set choice [balance_choose $input $ungated $wanted $pad_delay $known $::balance_sram_reach 2]
        }
        if {$choice eq {}} {
            utl::warn FLW 983 [format "no tap within %.0f um for %s, lead %.3f ns" \
                $::balance_sram_reach [$inst getName] [expr {$mean - $arrival}]]
            continue
        }
        lassign $choice cost tap pads error
        # A move that would not bring the lead nearer is not made
        if {$error >= abs($offset)} {
            utl::info FLW 986 [format "%-30s lead %.3f ns kept: the nearest tap is %.3f ns off" \
                [$inst getName] [expr {$mean - $arrival}] $error]
            continue
        }
        set known [balance_unpad $input]
        balance_connect $input $tap $pads [$inst getName]_balance 2
        utl::info FLW 985 [format "%-30s lead %.3f ns, %+.3f ns: tap %s and %d pads, %.3f ns off" \
            [$inst getName] [expr {$mean - $arrival}] $offset [$tap getName] $pads $error]
    }
}

foreach clock $::balance_clocks {
    balance_clock $clock
}
