# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

# Sourced after the density-fill step, with the routed design loaded; the
# repaired design is written over 6_1_fill.odb, from which the final report
# and the GDS are made.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extracted parasitics
proc extract_all {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_all

# Slack before repair
report_worst_slack -max
report_tns
report_worst_slack -min

# Net signatures
# A net whose pins change or move is rerouted, and every other wire stays.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [$inst getName]/[[$term getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before  [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# Legalize only what repair added or resized
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Reroute changed nets
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
utl::info FLW 951 "[llength $changed_cells] cells added or resized, $rerouted nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after repair
extract_all
report_worst_slack -max
report_tns
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
