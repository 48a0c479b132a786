# =============================================================================
# macro_clock.tcl
# Early clock branch for the SRAMs
# =============================================================================

# Each SRAM gets a buffer beside its clock pins, fed from the point of the
# built register tree whose arrival leaves the pins about 0.65 ns ahead of the
# registers' mean arrival (slow corner, placement parasitics).
# The long wire to the SRAM hangs on a feed buffer placed beside the tap
# net's driver, and each tap net feeds one SRAM. Route-10 hung four SRAM
# buffers straight on one net of the middle band's tree, and its 1,800 um of
# wire left that half of the band 0.16 ns later than estimated once routed.
# The feed is named as a pad of the branch, so that the repair rounds take it
# off when they move the branch. The tap lies in the macro's band
# (flow/clock_balance.tcl).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set feed_master [[ord::get_db] findMaster sg13g2_buf_16]
set lead   0.65
set ::macro_clock_reach 1200.0

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc term_xy {term} {
    lassign [$term getAvgXY] found x y
    return [list $x $y]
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
            if {$out ne "NULL" && ![string match *_balance_pad_* [$inst getName]]} {
                lappend found [list $out [$inst getName]/X]
                lappend queue $out
            }
        }
    }
    return $found
}

# Pins by SRAM and clock net
set groups [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name term_name net_name
    dict lappend groups [list $inst_name $net_name] $term_name
}

# Register arrival per clock
estimate_parasitics -placement
set targets [dict create]
foreach key [dict keys $groups] {
    set net_name [lindex $key 1]
    if {[dict exists $targets $net_name]} {
        continue
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $net_name] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *.u_sram/* [get_full_name $pin]] || $arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    set mean [expr {$sum / $count}]
    dict set targets $net_name [expr {$mean - $lead}]
    utl::info FLW 931 [format "%s: %d register clock pins, mean arrival %.3f ns, SRAM target %.3f ns" \
        $net_name $count $mean [expr {$mean - $lead}]]
}

# Branch buffers
set branches {}
foreach key [dict keys $groups] {
    lassign $key inst_name net_name
    set inst  [$block findInst $inst_name]
    set terms [dict get $groups $key]
    set first [$inst findITerm [lindex $terms 0]]
    lassign [term_xy $first] x y

    set name   [string map {. _} $inst_name]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    foreach term_name $terms {
        [$inst findITerm $term_name] connect $branch
    }

    set feed     [odb::dbInst_create $block $feed_master ${name}_buffer_balance_pad_cts_1]
    set feed_net [odb::dbNet_create $block ${name}_buffer_balance_pad_cts_1_net]
    $feed_net setSigType CLOCK
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    [$feed findITerm X] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    lappend branches [list $feed $net_name $x $y $terms $inst_name]
}

# Tap choice
# A tap on a net with eight loads would break the fanout limit, and a tap
# far from the SRAM would load the tree with a long wire. The candidates are
# ranked by an estimated branch delay, the best few are tried in turn on
# every SRAM at once, and each keeps the one whose measured arrival came
# nearest its target.
proc rank_taps {candidates x y target} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net pin arrival cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
        if {$distance > $::macro_clock_reach} {
            continue
        }
        # A tap across a macro stack ranks after every tap in the band
        set crossing [expr {[balance_band_at $cy] != [balance_band_at $y] ? 10.0 : 0.0}]
        set estimate [expr {$arrival + 0.25 + 0.00005 * $distance}]
        lappend ranked [list [expr {$crossing + abs($estimate - $target) + 0.00002 * $distance}] $net]
    }
    set nets {}
    foreach entry [lsort -real -index 0 $ranked] {
        lappend nets [lindex $entry 1]
    }
    return $nets
}

proc connect_tap {feed net} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        $feed setLocation $x $y
    }
}

proc free_tap {net} {
    if {[llength [$net getITerms]] > 8} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[string match *_sram_clock_buffer_balance_pad_* [[$term getInst] getName]] && [$term isInputSignal]} {
            return 0
        }
    }
    return 1
}

set candidates [dict create]
foreach net_name [dict keys $targets] {
    set list {}
    foreach entry [tree_nets [$block findNet $net_name]] {
        lassign $entry net pin
        set driver [lindex [split $pin /] 0]
        lassign [[$block findInst $driver] getLocation] cx cy
        lappend list [list $net $pin [pin_arrival $pin] $cx $cy]
    }
    dict set candidates $net_name $list
    utl::info FLW 932 "$net_name: [llength $list] tree nets to tap"
}

set ranking [dict create]
foreach branch $branches {
    lassign $branch buffer net_name x y terms inst_name
    dict set ranking $buffer [rank_taps [dict get $candidates $net_name] $x $y \
        [dict get $targets $net_name]]
}

set trials 10
set best [dict create]
for {set trial 0} {$trial < $trials} {incr trial} {
    foreach branch $branches {
        lassign $branch buffer net_name x y terms inst_name
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        set taken 0
        foreach net [dict get $ranking $buffer] {
            if {[free_tap $net] && [incr taken] > $trial} {
                connect_tap $buffer $net
                break
            }
        }
    }
    estimate_parasitics -placement
    foreach branch $branches {
        lassign $branch buffer net_name x y terms inst_name
        set net [[$buffer findITerm A] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set error [expr {[pin_arrival $inst_name/[lindex $terms 0]] - [dict get $targets $net_name]}]
        dict lappend best $buffer [list $net $error [expr {abs($error)}]]
    }
}

# Final taps
# Each branch takes its best tap that no other branch has taken, in its own
# band where one was tried. A tap across a macro stack is taken only when
# none in the band is free: its wire runs round the macro row, and DL3's
# branch, fed from band C across R4, came 0.33 ns later once routed than
# estimated here (route-14).
foreach branch $branches {
    lassign $branch buffer net_name x y terms inst_name
    [$buffer findITerm A] disconnect
}
foreach branch $branches {
    lassign $branch buffer net_name x y terms inst_name
    set chosen ""
    if {[dict exists $best $buffer]} {
        set entries {}
        foreach entry [dict get $best $buffer] {
            set driver [[lindex $entry 0] getFirstOutput]
            lassign [[$driver getInst] getLocation] cx cy
            set crossing [expr {[balance_band_at $cy] != [balance_band_at $y]}]
            lappend entries [list {*}$entry [expr {$crossing + [lindex $entry 2]}]]
        }
        foreach entry [lsort -real -index 3 $entries] {
            if {[free_tap [lindex $entry 0]]} {
                set chosen [lindex $entry 0]
                break
            }
        }
    }
    if {$chosen eq ""} {
        utl::error FLW 933 "no free tree net within $::macro_clock_reach um of $inst_name"
    }
    connect_tap $buffer $chosen
}
estimate_parasitics -placement
set worst 0.0
foreach branch $branches {
    lassign $branch buffer net_name x y terms inst_name
    set tap [[$buffer findITerm A] getNet]
    set arrival [pin_arrival $inst_name/[lindex $terms 0]]
    set error [expr {$arrival - [dict get $targets $net_name]}]
    set worst [expr {max($worst, abs($error))}]
    utl::info FLW 934 [format "%-24s tap %-30s arrival %.3f ns, %+.3f ns from target" \
        $inst_name [$tap getName] $arrival $error]
}
utl::info FLW 935 [format "Worst SRAM clock arrival %.3f ns from target" $worst]
