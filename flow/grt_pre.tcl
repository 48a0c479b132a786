# =============================================================================
# grt_pre.tcl
# Repair, clock rules and diodes before global route
# =============================================================================

# Repair before the route
# With global-route parasitics the resizer legalizes the whole placement
# after each buffer it adds, and repair ran for over 20 minutes without
# finishing half the nets (run route-1). The flow's repair at this stage is
# skipped, and slew, capacitance and timing are repaired here on placement
# parasitics; what the route leaves is mended on the routed database.
# Strings of rebuffer cells that the repair after the tree left are taken
# out first, and again after setup repair, which then only resizes.
source [file join [file dirname [info script]] buffer_chains.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
remove_rebuffer_chains 3
repair_design_helper
repair_timing_helper -setup
remove_rebuffer_chains 3
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold
detailed_placement

# Clear clock-tree spacing rules
# With the tree's rules kept, a congested global route restarts its whole
# iteration set each time it drops the rule from one more clock net. The
# rules are cleared up front, and the clock nets route at default spacing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Diodes at the SRAM edges
source [file join [file dirname [info script]] macro_antenna.tcl]

