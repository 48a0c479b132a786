# =============================================================================
# cts_post.tcl
# Propagated-clock constraints and timing repair after CTS
# =============================================================================

# Port budgets move to the built tree
set ::clock_tree_built 1
source $::env(CPD_FLOW_SDC)

# Sourcing the SDC recreates the clocks as ideal ones, so they are
# propagated again before any slack is read.
set_propagated_clock [all_clocks]

# Clock fanout
source [file join [file dirname [info script]] clock_fanout.tcl]

# Leaf buffers moved to their registers
# The tree builder places the buffers of a gated tree in the channel where
# its sub-regions centre, and legalizes them off the SRAMs. The store bank's
# registers lie above and below the left macro stack while every buffer of
# their tree stood in the channel between, so a leaf buffer drove its four
# registers over up to 1,160 um of wire across an SRAM, and 80 register
# clock pins of four gated trees came to 0.15 to 0.26 ns of slew once
# routed (route-14, limit 0.15 ns at the typical corner). A buffer whose
# loads are all registers and whose place lies more than 100 um from their
# centre is moved to that centre, with the tree builder's dummy loads on
# its net, so that the long wire feeds one buffer input instead of the
# register pins. Detailed placement legalizes it with
# the repair buffers below.
source [file join [file dirname [info script]] clock_pins.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set relocated 0
set twins     0
set farthest  0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
    }
    set terms {}
    set xs {}
    set ys {}
    set dummies {}
    set registers 1
    foreach term [$output getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set load [$term getInst]
        set master [$load getMaster]
        # The tree builder's dummy loads (clkload*, an inverter whose
        # output drives nothing) go with the buffer
        set driven 0
        foreach pin [$load getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set driven 1
            }
        }
        if {![$master isSequential] && !$driven} {
            lappend dummies $load
            continue
        }
        if {[$master isBlock] || ![$master isSequential] || [clock_output $load] ne ""} {
            set registers 0
            break
        }
        lassign [$term getAvgXY] found x y
        if {!$found} {
            lassign [$load getLocation] x y
        }
        lappend terms $term
        lappend xs $x
        lappend ys $y
    }
    if {!$registers || ![llength $xs]} {
        continue
    }

    # Registers on both sides of a macro stack: the buffer keeps the band
    # that holds most of them, and a twin on its input net takes those of a
    # band whose wire would run round an SRAM
    # (trial t12: a leaf net of the sample aligner with four registers in
    # band S and two in band N)
    set bands [dict create]
    foreach term $terms x $xs y $ys {
        dict lappend bands [clock_region $y] [list $term $x $y]
    }
    set kept {}
    foreach {band members} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $bands] {
        if {![llength $kept]} {
            set kept $members
            continue
        }
        # Bands meet in the open middle of the core, where no SRAM
        # stands between them
        set centres {}
        foreach group [list $kept $members] {
            set gx [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
            set gy [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
            lappend centres $gx $gy
        }
        if {![clock_crosses_macro {*}$centres]} {
            set kept [concat $kept $members]
            continue
        }
        set input [[$inst findITerm A] getNet]
        set fanin 0
        foreach pin [$input getITerms] {
            if {[$pin isInputSignal]} {
                incr fanin
            }
        }
        if {$fanin >= 8} {
            utl::warn FLW 975 "[$inst getName]: no twin for its band $band registers, its input net has $fanin loads"
            set kept [concat $kept $members]
            continue
        }
        incr twins
        set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_band_$band]
        set net  [odb::dbNet_create $block [$output getName]_band_$band]
        $net setSigType CLOCK
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $net
        set mx 0
        set my 0
        foreach member $members {
            lassign $member term x y
            $term disconnect
            $term connect $net
            incr mx $x
            incr my $y
        }
        $twin setLocation [expr {$mx / [llength $members]}] [expr {$my / [llength $members]}]
        $twin setPlacementStatus PLACED
    }
    set xs [lmap member $kept {lindex $member 1}]
    set ys [lmap member $kept {lindex $member 2}]

    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$distance > 100.0} {
        $inst setLocation $cx $cy
        foreach dummy $dummies {
            $dummy setLocation $cx $cy
        }
        incr relocated
        set farthest [expr {max($farthest, $distance)}]
    }
}
utl::info FLW 974 [format "%d leaf clock buffers moved to their registers, the farthest by %.0f um; %d twins for registers across a macro stack" $relocated $farthest $twins]

# Clock buffers sized to their loads
# The tree builder takes sg13g2_buf_16 for most levels and for its delay
# buffers. The buffers that drive registers and gates, the delay buffers and
# the band buffers each take the smallest master that keeps the slew at their
# loads within 0.15 ns. The levels that drive buffers keep the builder's
# choice: on trial c8's tree, sizing them too put the registers at 2.40 to
# 2.85 ns against 2.18 to 2.53 ns, since an sg13g2_buf_8 is slow on a 300 um
# segment, while sizing the last level and the delay buffers alone (566 cells
# to sg13g2_buf_8) gave 2.17 to 2.58 ns. With sg13g2_buf_4 the spread grew, so
# only the band buffers, which each drive one band tree's root, may take it.
# cts_pre.tcl places them as sg13g2_buf_16 while each still drives a band.
set clock_slew 0.15
estimate_parasitics -placement
set sized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_region_buffer_* $name]} {
        set masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    } elseif {[string match delaybuf_* $name]} {
        set masters {sg13g2_buf_8 sg13g2_buf_16}
    } elseif {[string match clkbuf_* $name]} {
        set masters {sg13g2_buf_8 sg13g2_buf_16}
        set level 1
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal] && [string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
                set level 0
            }
        }
        if {!$level} {
            continue
        }
    } else {
        continue
    }
    set old [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $old]} {
        continue
    }
    foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set worst 0.0
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
        }
        if {$worst <= $clock_slew} {
            break
        }
    }
    dict incr sized "$old to $master"
}
utl::info FLW 972 "clock buffers sized: [join [lmap {change count} $sized {format "%d %s" $count $change}] {, }]"
estimate_parasitics -placement

# Sinks toward the median, the SRAM branches, then the groups centred
# With the clock wires estimated from extraction the estimate holds to about
# 0.15 ns between registers (trial c1), so the register groups below band
# buffers and clock gates are centred here, as the repair rounds do on the
# routed tree. The SRAM branches come first, so that the groups are centred
# with the feeds already loading the trunk, and their pads are then fitted
# again for the lead on the new register mean.
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clock.tcl]
set ::balance_round cts
source [file join [file dirname [info script]] clock_balance.tcl]
macro_clock_fit
macro_clock_report

# Clock buffers without loads
# The sink moves can take every load off a buffer of the tree (route-14:
# clkbuf_3_6_0_u_sample_store.sample_clk drove nothing, its net had no
# parasitics, and the read-back of the hand-off views stopped on it). Such
# buffers and their nets are removed, up the tree until none is left.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} {
            continue
        }
        set loads 0
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            utl::info FLW 973 "[$inst getName] drives nothing after the sink moves and is removed"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}
estimate_parasitics -placement

# Repair on the tree
# Setup repair strings rebuffer cells one behind the other (six of them,
# 0.8 ns, on the reference generator's worst path in run route-5d), so the
# strings are taken out and setup is then repaired by sizing only.
source [file join [file dirname [info script]] buffer_chains.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
remove_rebuffer_chains 3
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# Legalize repair buffers
detailed_placement
check_placement -verbose

# Slack after repair
report_worst_slack -max
report_worst_slack -min
report_tns
