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

# Double spacing on the trunk's root nets
# The nets from the clock port down to the second level of the core_clk
# tree carry every register's clock. In route-15 new clock wires ran beside
# the port's net and the first repair buffer's net, whose coupling
# capacitance rose from 0.076 to 0.129 pF and from 0.035 to 0.090 pF against
# route-14, and every register came about 0.1 ns later. These nets alone
# route at twice the minimum spacing of Metal2 to Metal5 (0.42 um); on
# route-15's tree (trial t14) the registers then routed at 2.074 to 2.509 ns
# against 2.360 to 2.843 ns, with no coupling capacitance left on them.
create_ndr -name trunk_root -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set root_nets {}
set queue [list [list [[ord::get_db_block] findNet core_clk] 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        utl::error FLW 976 "no net core_clk for the trunk's spacing rule"
    }
    assign_ndr -ndr trunk_root -net [$net getName]
    lappend root_nets [$net getName]
    if {$depth >= 3} {
        continue
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            lappend queue [list $output [expr {$depth + 1}]]
        }
    }
}
utl::info FLW 977 "trunk root nets at double spacing: [join $root_nets {, }]"

# Diodes at the SRAM edges
source [file join [file dirname [info script]] macro_antenna.tcl]
