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

# Whether a clock wire between two points (dbu) must run round a macro:
# each of its two L-shaped routes has its upright leg across an SRAM.
# Clock nets run on Metal3 to Metal5, and only Metal5, which runs across,
# passes over the SRAMs.
proc clock_crosses_macro {x1 y1 x2 y2} {
    if {![info exists ::clock_macro_boxes]} {
        set ::clock_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set low  [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach x [list $x1 $x2] {
        set blocked 0
        foreach box $::clock_macro_boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $low < $by1 && $high > $by0} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            return 0
        }
    }
    return 1
}
