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

# Band buffers
# cts_pre.tcl places them as sg13g2_buf_16 while each still drives a whole
# band. Once the tree is built each drives one band tree's root, so it takes
# the smallest buffer that keeps the slew at its loads within the tree's.
set band_slew 0.15
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_region_buffer_* [$inst getName]]} {
        continue
    }
    foreach name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set worst 0.0
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
        }
        if {$worst <= $band_slew} {
            break
        }
    }
    utl::info FLW 972 [format "%s: %s, slew %.3f ns at its loads" [$inst getName] $name $worst]
}

# Sinks toward the median, then the SRAM branch
source [file join [file dirname [info script]] clock_sinks.tcl]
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
