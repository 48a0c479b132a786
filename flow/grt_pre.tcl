# =============================================================================
# grt_pre.tcl
# Clock nets routed without non-default rules
# =============================================================================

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
