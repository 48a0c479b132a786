# =============================================================================
# scan_stitch.tcl
# Eight scan chains stitched in placement order
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

set chains     8
set latch_cell [[ord::get_db] findMaster sg13g2_dllrq_1]
set tiehi_cell [[ord::get_db] findMaster sg13g2_tiehi]

# Follows a clock pin back through buffers, inverters and clock gates to the
# clock port, and counts the inversions on the way.
proc clock_source {iterm} {
    set net      [$iterm getNet]
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [list [$bterm getName] [expr {$inverted % 2}]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver == "NULL"} {
            utl::error FLW 931 "Clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inverted
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            utl::error FLW 932 "Unexpected $master ([$inst getName]) on a clock path"
        }
    }
}

# Port buffer, placed on the core edge next to the pin
proc port_buffer {bterm name} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set pin    [$bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Net behind an input port's buffer. The scan inputs drive nothing in the
# RTL, so the flow gave them no port buffer and one is added here.
proc input_net {name} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $name]
    set label  [string map {[ _ ] {}} $name]
    set outer  [$bterm getNet]
    if {$outer == "NULL"} {
        set outer [odb::dbNet_create $block $label]
        $bterm connect $outer
    }
    set loads [$outer getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    set buffer [port_buffer $bterm "${label}_input"]
    set inner  [odb::dbNet_create $block "${label}_buffered"]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    return $inner
}

# Drives an output port from a net through a new port buffer. The RTL ties
# the scan outputs low, and that tie is removed.
proc drive_output {name net} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $name]
    set label  [string map {[ _ ] {}} $name]
    set tied   [$bterm getNet]
    $bterm disconnect
    if {$tied != "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    set outer  [odb::dbNet_create $block $label]
    set buffer [port_buffer $bterm "${label}_output"]
    $bterm connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Orders flops as a snake over horizontal strips 30 um high, upwards or
# downwards
proc snake {flops direction} {
    set strip [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $flops {
        lassign [dict get $flop centre] x y
        set row [expr {int($y / $strip)}]
        if {$direction == "down"} {
            set row [expr {-$row}]
        }
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Inverted-clock flops first, so that none follows a rising-edge flop of its
# own clock and shifts in the same cycle
proc segment {flops} {
    set falling {}
    set rising  {}
    foreach flop $flops {
        if {[dict get $flop inverted]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    return [concat [snake $falling up] [snake $rising up]]
}

# A first synchronizer stage must drive only its second stage and the next
# flop of its own clock, so it never ends a chain or a clock's segment. One
# found there changes places with the nearest flop of the same run.
proc first_stage {flop} {
    set name [[dict get $flop inst] getName]
    return [expr {[string match *sync_first* $name] || [string match *stage_first* $name]}]
}

proc first_stages_inside {order} {
    set last [expr {[llength $order] - 1}]
    for {set k 0} {$k <= $last} {incr k} {
        set flop [lindex $order $k]
        if {![first_stage $flop]} {
            continue
        }
        if {$k < $last && [dict get [lindex $order [expr {$k + 1}]] clock] == [dict get $flop clock]} {
            continue
        }
        set swapped 0
        for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
            set other [lindex $order $j]
            if {[dict get $other clock] != [dict get $flop clock] ||
                [dict get $other inverted] != [dict get $flop inverted]} {
                break
            }
            if {![first_stage $other]} {
                set order [lreplace $order $j $j $flop]
                set order [lreplace $order $k $k $other]
                set swapped 1
                break
            }
        }
        if {!$swapped} {
            utl::error FLW 942 "[[dict get $flop inst] getName] is left at a segment end"
        }
    }
    return $order
}

# -----------------------------------------------------------------------------
# Scan flops and their clocks
# -----------------------------------------------------------------------------

set flops {}
set count {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] == "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lassign [clock_source [$inst findITerm CLK]] clock inverted
    lappend flops [dict create inst $inst clock $clock inverted $inverted \
        centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict incr count $clock
}
set total [llength $flops]
utl::info FLW 933 "$total scan flops, by clock: $count"

# The clock with the most flops forms the body of every chain, so that each
# chain begins and ends on it. Each other clock forms one segment, set into
# the chain whose slice holds its centroid, at the body flop nearest to it.
set body_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
set body {}
set segments {}
foreach flop $flops {
    if {[dict get $flop clock] == $body_clock} {
        if {[dict get $flop inverted]} {
            utl::error FLW 934 "[[dict get $flop inst] getName] runs on inverted $body_clock"
        }
        lappend body $flop
    } else {
        dict lappend segments [dict get $flop clock] $flop
    }
}

set slice_width [expr {[$core dx] / double($chains)}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set length($chain) [expr {$total / $chains + ($chain < $total % $chains)}]
    set inserts($chain) {}
}
dict for {clock members} $segments {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
        lassign [dict get $flop centre] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set chain  [expr {min($chains - 1, int(([lindex $centre 0] - [$core xMin]) / $slice_width))}]
    lappend inserts($chain) [list $centre [segment $members]]
    set length($chain) [expr {$length($chain) - [llength $members]}]
    utl::info FLW 936 "$clock segment of [llength $members] flops joins chain $chain"
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Body flops are dealt to the chains in slices of increasing x. Each chain
# climbs the left half of its slice and comes down the right half, so that
# both ends lie on the south edge beside its scan pins.
set body  [lsort -command {apply {{a b} {
    expr {[lindex [dict get $a centre] 0] - [lindex [dict get $b centre] 0]}
}}} $body]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set slice [lrange $body $first [expr {$first + $length($chain) - 1}]]
    incr first $length($chain)
    set half  [expr {[llength $slice] / 2}]
    set order($chain) [concat [snake [lrange $slice 0 [expr {$half - 1}]] up] \
                              [snake [lrange $slice $half end] down]]

    foreach insert $inserts($chain) {
        lassign $insert centre members
        lassign $centre centre_x centre_y
        set best     1
        set shortest {}
        for {set k 1} {$k < [llength $order($chain)]} {incr k} {
            lassign [dict get [lindex $order($chain) [expr {$k - 1}]] centre] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$shortest == {} || $distance < $shortest} {
                set shortest $distance
                set best     $k
            }
        }
        set order($chain) [linsert $order($chain) $best {*}$members]
    }

    set order($chain) [first_stages_inside $order($chain)]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set map    [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $map [format "%-6s %-6s %-10s %s" chain bit clock instance]

for {set chain 0} {$chain < $chains} {incr chain} {
    set previous {}
    set net      [input_net "scan_in\[$chain\]"]
    set latches  0
    set bit      0
    foreach flop $order($chain) {
        set inst [dict get $flop inst]

        # Lockup latch where the clock changes, open while the launching
        # clock is low, so that the capturing flop sees the old bit
        if {$previous != {} && [dict get $previous clock] != [dict get $flop clock]} {
            set source [dict get $previous inst]
            set name   "scan_lockup_${chain}_${latches}"
            set latch  [odb::dbInst_create $block $latch_cell $name]
            set tie    [odb::dbInst_create $block $tiehi_cell "${name}_tie"]
            set high   [odb::dbNet_create $block "${name}_reset_b"]
            set out    [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D]       connect $net
            [$latch findITerm GATE_N]  connect [[$source findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $high
            [$tie findITerm L_HI]      connect $high
            [$latch findITerm Q]       connect $out
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$source getLocation]
                $cell setPlacementStatus PLACED
            }
            set net $out
            incr latches
        }

        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $map [format "%-6d %-6d %-10s %s" $chain $bit [dict get $flop clock] [$inst getName]]
        set previous $flop
        incr bit
    }

    drive_output "scan_out\[$chain\]" $net

    utl::info FLW 937 "Chain $chain: $bit flops, $latches lockup latches"
}
close $map

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Each chain gets its own buffer tree with a fanout of eight, grouped in
# chain order so that every buffer drives close neighbours. The roots hang
# on the scan_en port, and placement repair sizes the buffers. The tck
# flops get a tree of their own next to the port: in capture mode the
# falling-edge TAP flops leave scan_en about 1 ns after the core clock's
# mean arrival, which a chain's tree across the die misses (run route-1).
set enable    [input_net scan_en]
set sizes     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trees     {}
set tap_loads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set loads {}
    foreach flop $order($chain) {
        if {[dict get $flop clock] ne "tck"} {
            lappend loads [[dict get $flop inst] findITerm SCE]
        } else {
            lappend tap_loads [[dict get $flop inst] findITerm SCE]
        }
    }
    lappend trees $chain $loads
}
lappend trees tap $tap_loads
foreach {chain loads} $trees {
    set level 0
    while {[llength $loads] > 1} {
        set master [[ord::get_db] findMaster [lindex $sizes [expr {min($level, 2)}]]]
        set inputs {}
        for {set k 0} {$k < [llength $loads]} {incr k 8} {
            set name   "scan_enable_${chain}_${level}_[expr {$k / 8}]"
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            set group [lrange $loads $k [expr {$k + 7}]]
            foreach load $group {
                $load connect $net
                set box [[$load getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        incr level
    }
    [lindex $loads 0] connect $enable
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Each chain is traced from its scan-in port through its port buffers, SCD
# pins and lockup latches to its scan-out port, and its length checked
# against the others.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set bits  0
    set steps 0
    while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_out\[$chain\]"] < 0} {
        set next {}
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set name [[$iterm getInst] getName]
            if {$pin == "SCD" || ($pin == "D" && [string match scan_lockup_${chain}_* $name]) ||
                ($pin == "A" && $name in [list scan_in_${chain}_input scan_out_${chain}_output])} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1 || [incr steps] > $total} {
            utl::error FLW 938 "Chain $chain breaks at net [$net getName]"
        }
        set inst [[lindex $next 0] getInst]
        if {[[[lindex $next 0] getMTerm] getName] == "SCD"} {
            incr bits
        }
        set output [expr {[$inst findITerm Q] == "NULL" ? "X" : "Q"}]
        set net [[$inst findITerm $output] getNet]
    }
    lappend lengths $bits
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} {
    utl::error FLW 939 "Chain lengths $lengths differ by more than 2%"
}
foreach flop $flops {
    if {[[[dict get $flop inst] findITerm SCE] getNet] == "NULL"} {
        utl::error FLW 941 "[[dict get $flop inst] getName] has no scan enable"
    }
}
utl::info FLW 940 "Chains traced, lengths $lengths"
