# =============================================================================
# cts_pre.tcl
# SRAM clock pins held out of the tree
# =============================================================================

# The tree builder balances the SRAM clock pins to the registers with a
# string of delay buffers, and the plan wants them early. They are taken off
# the clock net here and hung on an early branch after the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
        $term disconnect
    }
}
utl::info FLW 930 "[llength $::macro_clock_pins] SRAM clock pins held out of the tree"

# ============================================================================
# Clock regions
# ============================================================================

# The macro stacks inside the core (R2 with R3, R4 with R5) cut it into the
# three logic bands. Left to itself the tree builder puts branch points of
# a band's registers on the far side of a stack, and their leaf nets then
# cross two macro rows (up to 0.87 ns for one stage in route-4 eco2). Each
# clock net whose registers lie in more than one band therefore gets one
# buffer per band, so that every band is built as a tree of its own.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set region_master [[ord::get_db] findMaster sg13g2_buf_16]

# Macro stacks as y ranges, rows closer than 10 um merged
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

# A stack that touches neither core edge separates two bands
set ::clock_region_cuts {}
foreach stack $stacks {
    lassign $stack low high
    if {$low > [$core yMin] + $dbu && $high < [$core yMax] - $dbu} {
        lappend ::clock_region_cuts [expr {($low + $high) / 2}]
    }
}
utl::info FLW 970 "clock regions cut at y = [lmap cut $::clock_region_cuts {expr {$cut / $dbu}}] um"

proc clock_region {y} {
    set region 0
    foreach cut $::clock_region_cuts {
        if {$y > $cut} {
            incr region
        }
    }
    return $region
}

# Registers and lockup latches by band, clock gates left on their net
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
set count 0
# A clock gate's net keeps one tree. Band buffers behind a gate put a tree
# of two buffers between the gate and its band buffers, and the tree builder
# then delayed every other branch to match (111 delay buffers, insertion up
# to 3.12 ns estimated on the gated netlist). Nets of fewer than 64 sinks are
# not split either.
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        continue
    }
    set groups [dict create]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || (![$master isSequential] && ![string match sg13g2_dllrq* [$master getName]])} {
            continue
        }
        set gate 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                set gate 1
            }
        }
        if {!$gate} {
            lassign [$inst getLocation] x y
            dict lappend groups [clock_region $y] $term
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set sinks 0
    dict for {region terms} $groups {
        incr sinks [llength $terms]
    }
    if {$sinks < 64} {
        continue
    }

    # The buffer sits mid-band, where the band's tree will have its root
    dict for {region terms} $groups {
        set xs {}
        set ys {}
        foreach term $terms {
            lassign [[$term getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x  [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y  [lindex $ys [expr {[llength $ys] / 2}]]

        incr count
        set buffer [odb::dbInst_create $block $region_master clock_region_buffer_$count]
        set branch [odb::dbNet_create $block clock_region_net_$count]
        $branch setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach term $terms {
            $term disconnect
            $term connect $branch
        }
        utl::info FLW 971 [format "%s band %d: %d sinks on %s" [$net getName] $region [llength $terms] [$buffer getName]]
    }
}
