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
