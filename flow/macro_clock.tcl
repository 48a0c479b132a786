# =============================================================================
# macro_clock.tcl
# Early clock branch for the SRAMs
# =============================================================================

# Each SRAM branch leaves the built tree on a trunk net early enough for a
# lead of 0.65 ns on the register mean (slow corner, placement parasitics):
# a feed buffer beside that net's driver, the long wire, sg13g2_buf_8 pads
# and a buffer beside the macro's clock pins. The pads, not the tap, set the
# lead, so the tap can lie ahead of the band buffers where no net of the
# macro's band is early enough (DL3, UB and ACC0 led by only 0.33 to 0.43 ns
# on their band taps). Each feed serves one SRAM, so the trunk net gains only
# a short connection (route-10 hung four SRAM buffers straight on one net of
# the middle band's tree, whose half of the band then routed 0.16 ns late).
# Feed and pads are named as pads of the branch, so that the repair rounds
# keep the long wire and only add or take off pads (flow/clock_balance.tcl).
# The flow sources this file inside a procedure, and the procedures below
# read their settings from the global namespace.
set block                 [ord::get_db_block]
set master                [[ord::get_db] findMaster sg13g2_buf_8]
set feed_master           [[ord::get_db] findMaster sg13g2_buf_16]
set lead                  0.65
set ::macro_lead          $lead
set ::macro_block         $block
set ::macro_master        $master
set ::macro_dbu           [$block getDbUnitsPerMicron]
set ::macro_pad_delay     0.11
set ::macro_feeds_per_net 2
set ::macro_clock_reach   1900.0
set ::macro_repeat_length 1000.0

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    return [list $x $y]
}

proc net_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Ungated tree of each clock
# Nets reached from the clock net through buffers alone, with the output pin
# of each net's driver.
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL" && ![string match *_balance_pad_* [$inst getName]]
                && ![string match *_sram_clock_buffer [$inst getName]]} {
                lappend found [list $out [$inst getName]/X]
                lappend queue $out
            }
        }
    }
    return $found
}

# Nets from a net up to the clock port, through the drivers' clock inputs
proc nets_above {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [clock_input [$driver getInst]]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# Register mean per clock
proc register_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *.u_sram/* [get_full_name $pin]] || $arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [list [expr {$sum / $count}] $count]
}

# Pins by SRAM and clock net
set groups [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name term_name net_name
    dict lappend groups [list $inst_name $net_name] $term_name
}

estimate_parasitics -placement
set means [dict create]
foreach key [dict keys $groups] {
    set net_name [lindex $key 1]
    if {![dict exists $means $net_name]} {
        lassign [register_mean $net_name] mean count
        dict set means $net_name $mean
        utl::info FLW 931 [format "%s: %d register clock pins, mean arrival %.3f ns, SRAM target %.3f ns" \
            $net_name $count $mean [expr {$mean - $lead}]]
    }
}

# Tap candidates, measured on the bare tree
set ::macro_candidates [dict create]
set ::macro_net_arrival [dict create]
foreach port [get_property [get_clocks [dict keys $means]] sources] {
    dict set ::macro_net_arrival [[$block findBTerm [get_full_name $port]] getNet] 0.0
}
foreach net_name [dict keys $means] {
    set list {}
    foreach entry [tree_nets [$block findNet $net_name]] {
        lassign $entry net pin
        set driver [lindex [split $pin /] 0]
        lassign [[$block findInst $driver] getLocation] cx cy
        lappend list [list $net [pin_arrival $pin] $cx $cy]
        dict set ::macro_net_arrival $net [pin_arrival $pin]
    }
    dict set ::macro_candidates $net_name $list
    utl::info FLW 932 "$net_name: [llength $list] tree nets to tap"
}

# Branch buffers
set ::macro_branches [dict create]
foreach key [dict keys $groups] {
    lassign $key inst_name net_name
    set inst  [$block findInst $inst_name]
    set terms [dict get $groups $key]
    lassign [term_xy [$inst findITerm [lindex $terms 0]]] x y

    set name   [string map {. _} $inst_name]_clock_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block [string map {. _} $inst_name]_clock_net]
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    foreach term_name $terms {
        [$inst findITerm $term_name] connect $branch
    }

    set feed     [odb::dbInst_create $block $feed_master ${name}_balance_pad_cts_1]
    set feed_net [odb::dbNet_create $block ${name}_balance_pad_cts_1_net]
    $feed_net setSigType CLOCK
    [$feed findITerm X] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    $feed setPlacementStatus PLACED
    # The flip-flops at the SRAM outputs are clocked through its read gate
    set gate [$block findInst [regsub {\.u_sram$} $inst_name {}].u_read_gate.u_gate]
    set capture {}
    if {$gate ne "NULL"} {
        set capture [nets_above [[clock_input $gate] getNet]]
    }
    dict set ::macro_branches $inst_name [dict create buffer $buffer feed $feed clock $net_name \
        x $x y $y pin $inst_name/[lindex $terms 0] tap "" pads 0 refused {} capture $capture]
}

# Tap choice
# The read path's two clock paths part where the branch's tap meets the
# path to the SRAM's read gate, and each ns of tree below that point costs
# 0.05 ns of derate, late on the SRAM side and early on the capture side.
# The tap with the least such tree that still takes one pad at the SRAM is
# chosen, which puts it on the read gate's own path where that is early
# enough. The pad leaves the repair rounds room to make the branch earlier,
# and a tap without it is taken only where no other is early enough. The
# branch delay from the tap to the pins is estimated at 0.21 ns plus
# 0.16 ns per mm, the fit of the 14 band taps of the run before (200 to
# 1,160 um). A wire that would run round a macro stack is refused: DL3's
# branch, fed from band C across R4, came 0.33 ns later once routed than
# estimated (route-14). Through the channel the wire's estimate holds.
proc choose_tap {name target} {
    set branch [dict get $::macro_branches $name]
    dict with branch {}
    set best {}
    foreach candidate [dict get $::macro_candidates $clock] {
        lassign $candidate net arrival cx cy
        if {$net in $refused || $net eq $tap} {
            continue
        }
        set feeds 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [string match *_sram_clock_buffer_balance_pad_* [[$term getInst] getName]]} {
                incr feeds
            }
        }
        if {$feeds >= $::macro_feeds_per_net || [net_loads $net] >= 8} {
            continue
        }
        set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $::macro_dbu}]
        if {$distance > $::macro_clock_reach || [clock_crosses_macro $cx $cy $x $y]} {
            continue
        }
        set bare [expr {$arrival + 0.21 + 0.00016 * $distance}]
        if {$bare > $target + 0.04} {
            continue
        }
        set count [expr {max(0, round(($target - $bare) / $::macro_pad_delay))}]
        set split $arrival
        foreach above [nets_above $net] {
            if {$above in $capture && [dict exists $::macro_net_arrival $above]} {
                set split [dict get $::macro_net_arrival $above]
                break
            }
        }
        set cost  [expr {0.05 * (2.0 * ($target - $split) + $::macro_lead) + 0.01 * $count
                         + 0.00005 * $distance + ($count ? 0.0 : 0.1)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $net $count]
        }
    }
    return $best
}

# Whether an upright clock wire at x between two heights stays off the SRAMs
proc upright_free {x y1 y2} {
    set low  [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach inst [$::macro_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $low < [$box yMax] && $high > [$box yMin]} {
                return 0
            }
        }
    }
    return 1
}

# Long branch wires
# A feed drives about 1 mm of clock wire within 0.15 ns of slew at the slow
# corner, and ACC0's branch of 1.9 mm reached 0.32 ns at its first pad
# (trial h1). A longer wire gets a repeater (sg13g2_buf_16) halfway along the
# L-shaped route whose upright leg passes beside the SRAMs. The repeater is
# no pad, so the repair rounds keep it and pad the branch below it.
proc connect_tap {name net} {
    set_pads $name 0
    set branch [dict get $::macro_branches $name]
    set feed   [dict get $branch feed]
    set buffer [dict get $branch buffer]
    set repeater [$::macro_block findInst [$buffer getName]_repeater]
    if {$repeater ne "NULL"} {
        set output [[$repeater findITerm X] getNet]
        set input [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
        [$buffer findITerm A] connect $input
    }

    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] cx cy
    $feed setLocation $cx $cy
    dict set ::macro_branches $name tap $net

    set x [dict get $branch x]
    set y [dict get $branch y]
    set length [expr {double(abs($x - $cx) + abs($y - $cy)) / $::macro_dbu}]
    if {$length <= $::macro_repeat_length} {
        return
    }
    if {[upright_free $cx $cy $y]} {
        set corner [list $cx $y]
    } else {
        set corner [list $x $cy]
    }
    set half [expr {$length * $::macro_dbu / 2.0}]
    lassign $corner kx ky
    set first [expr {abs($kx - $cx) + abs($ky - $cy)}]
    if {$half <= $first} {
        set fraction [expr {$half / max($first, 1)}]
        set rx [expr {round($cx + ($kx - $cx) * $fraction)}]
        set ry [expr {round($cy + ($ky - $cy) * $fraction)}]
    } else {
        set fraction [expr {($half - $first) / max(abs($x - $kx) + abs($y - $ky), 1)}]
        set rx [expr {round($kx + ($x - $kx) * $fraction)}]
        set ry [expr {round($ky + ($y - $ky) * $fraction)}]
    }
    set repeater [odb::dbInst_create $::macro_block [[ord::get_db] findMaster sg13g2_buf_16] [$buffer getName]_repeater]
    set output [odb::dbNet_create $::macro_block [$buffer getName]_repeater_net]
    $output setSigType CLOCK
    set feed_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$repeater findITerm A] connect $feed_net
    [$repeater findITerm X] connect $output
    [$buffer findITerm A] connect $output
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
}

# Pads between the feed (or its repeater) and the SRAM buffer, all beside
# the buffer
proc set_pads {name count} {
    set branch [dict get $::macro_branches $name]
    set input [[dict get $branch buffer] findITerm A]
    set net [$input getNet]
    while {[string match *_balance_pad_* [[[$net getFirstOutput] getInst] getName]]
           && [[$net getFirstOutput] getInst] ne [dict get $branch feed]} {
        set pad [[$net getFirstOutput] getInst]
        set above [[$pad findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $above
        set net $above
    }
    set prefix [[dict get $branch buffer] getName]_balance_pad_cts
    set number 1
    for {set pad 0} {$pad < $count} {incr pad} {
        while {[$::macro_block findInst [set padname ${prefix}_[incr number]]] ne "NULL"} {}
        set inst   [odb::dbInst_create $::macro_block $::macro_master $padname]
        set output [odb::dbNet_create $::macro_block ${padname}_net]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        $inst setLocation [dict get $branch x] [dict get $branch y]
        $inst setPlacementStatus PLACED
        set net $output
    }
    $input disconnect
    $input connect $net
    dict set ::macro_branches $name pads $count
}

foreach name [dict keys $::macro_branches] {
    set clock [dict get $::macro_branches $name clock]
    set choice [choose_tap $name [expr {[dict get $means $clock] - $lead}]]
    if {$choice eq {}} {
        utl::error FLW 933 "no tree net early enough within $::macro_clock_reach um of $name"
    }
    lassign $choice cost net count
    connect_tap $name $net
    set_pads $name $count
}

# Pads fitted on the estimate
# The register mean moves as the feeds load the trunk and as the groups are
# centred, so it is measured again in every pass, here and once more after
# the balance (flow/cts_post.tcl). A branch that is late without pads takes
# the next earlier tap.
proc macro_clock_fit {} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        foreach name [dict keys $::macro_branches] {
            set branch [dict get $::macro_branches $name]
            set target [expr {[lindex [register_mean [dict get $branch clock]] 0] - $::macro_lead}]
            set error [expr {[pin_arrival [dict get $branch pin]] - $target}]
            set count [expr {[dict get $branch pads] - round($error / $::macro_pad_delay)}]
            if {$count == [dict get $branch pads]} {
                continue
            }
            incr changed
            if {$count < 0 || ($count == 0 && $error > 0.04)} {
                dict set ::macro_branches $name refused [concat [dict get $branch refused] [list [dict get $branch tap]]]
                set choice [choose_tap $name [expr {$target - ($error - $::macro_pad_delay * ([dict get $branch pads] - 1))}]]
                if {$choice eq {}} {
                    utl::warn FLW 929 [format "%s: no earlier tap, %.3f ns late" $name $error]
                    set_pads $name 0
                    continue
                }
                lassign $choice cost net count
                connect_tap $name $net
            }
            set_pads $name $count
        }
        if {!$changed} {
            break
        }
    }
}
macro_clock_fit

# Branch figures
# The derate on the read path's non-common tree (5% late plus 5% early) is
# reported against the 0.20 ns that the macro read path allows, with the
# capture side taken to the register mean. The branch is walked afresh,
# since the balance that follows may change its pads.
proc macro_clock_report {} {
    estimate_parasitics -placement
    set worst 0.0
    set worst_derate 0.0
    set leads {}
    foreach name [dict keys $::macro_branches] {
        set branch [dict get $::macro_branches $name]
        set mean [lindex [register_mean [dict get $branch clock]] 0]
        set net [[[dict get $branch buffer] findITerm A] getNet]
        set pads 0
        while {[net_loads $net] == 1} {
            set driver [[$net getFirstOutput] getInst]
            if {![string match *_sram_clock_buffer_* [$driver getName]]} {
                break
            }
            if {[string match *_balance_pad_* [$driver getName]]} {
                incr pads
            }
            set net [[$driver findITerm A] getNet]
        }

        # The paths part where the branch meets the read gate's path, taken
        # afresh since the balance may have moved the gate
        set gate [$::macro_block findInst [regsub {\.u_sram$} $name {}].u_read_gate.u_gate]
        set common $net
        if {$gate ne "NULL"} {
            set capture [nets_above [[clock_input $gate] getNet]]
            foreach above [nets_above $net] {
                if {$above in $capture} {
                    set common $above
                    break
                }
            }
        }
        set driver [$common getFirstOutput]
        set split [expr {$driver eq "NULL" ? 0.0 : [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
        set arrival [pin_arrival [dict get $branch pin]]
        set lead [expr {$mean - $arrival}]
        set derate [expr {0.05 * ($arrival - $split + $mean - $split)}]
        set worst [expr {max($worst, abs($lead - $::macro_lead))}]
        set worst_derate [expr {max($worst_derate, $derate)}]
        lappend leads $lead
        utl::info FLW 934 [format "%-14s tap %-28s %d pads, lead %.3f ns, paths part on %s at %.3f ns, derate %.3f ns" \
            $name [$net getName] $pads $lead [$common getName] $split $derate]
    }
    utl::info FLW 935 [format "SRAM clock lead %.3f to %.3f ns, worst %.3f ns from target, worst branch derate %.3f ns" \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $worst $worst_derate]
}
macro_clock_report
