# =============================================================================
# clock_pins.tcl
# Clock input and output pins of an instance
# =============================================================================

proc clock_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return $term
        }
    }
    return ""
}

proc clock_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return $term
        }
    }
    return ""
}
