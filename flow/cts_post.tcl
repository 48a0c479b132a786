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

# Sinks toward the median, the groups centred, then the SRAM branch
# With the clock wires estimated from extraction the estimate holds to about
# 0.15 ns between registers (trial c1), so the register groups below band
# buffers and clock gates are centred here once, as the repair rounds do on
# the routed tree. On trial c8's tree one pass took the estimated spread from
# 0.35 to 0.30 ns.
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -placement
set ::balance_round cts
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]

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
