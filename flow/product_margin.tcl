# =============================================================================
# product_margin.tcl
# Extra setup margin for the butterfly's first multiplier stage, before route
# =============================================================================

# The products of diff_real and diff_imag by the cosine and sine halves
# (u_engine.u_butterfly.{real,imag}_{cos,sin}_{high,low}) read far worse
# routed than on placement estimates: in run rep-1 the repair after global
# placement left real_cos_high at +0.157 ns on estimates, global routing read
# -1.91 ns on the same netlist and sign-off -1.90 ns, because the product is
# placed as a flat strip along the twiddle SRAM's pin edge and its nets are
# routed at up to three times their half-perimeter. No other path class
# shows such a gap. The repairs before routing (after the tree and ahead of
# global routing) therefore time these capture flip-flops with 1.0 ns more
# setup uncertainty than the constraints give, and take it off again before
# the stage writes its constraints, so that the routed rounds, sign-off and
# the views see the constraints unchanged.

namespace eval ::product_margin {
    # The setup uncertainty of core_clk in constraints/clocks_functional.sdc
    variable base  0.25
    variable extra 1.0
    variable constraints [file normalize [file join [file dirname [info script]] .. constraints clocks_functional.sdc]]
    variable pattern {u_engine.u_butterfly.*_cos_high* u_engine.u_butterfly.*_cos_low*
                      u_engine.u_butterfly.*_sin_high* u_engine.u_butterfly.*_sin_low*}
}

proc ::product_margin::pins {} {
    variable pattern
    set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == CLK"]
    # Eight products of 26 bits each
    if {[llength $pins] != 208} {
        utl::error FLW 1060 "butterfly product flip-flops: [llength $pins] clock pins found, 208 expected"
    }
    return $pins
}

proc ::product_margin::apply {} {
    variable base
    variable extra
    variable constraints
    set channel [open $constraints]
    set text [read $channel]
    close $channel
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{core_clk} $text -> found] || $found != $base} {
        utl::error FLW 1061 "core_clk setup uncertainty in the constraints is not $base ns"
    }
    set_clock_uncertainty -setup [expr {$base + $extra}] [::product_margin::pins]
    utl::info FLW 1062 [format "butterfly products: setup uncertainty %.2f ns at 208 clock pins for repair" \
        [expr {$base + $extra}]]
}

proc ::product_margin::remove {} {
    unset_clock_uncertainty -setup [::product_margin::pins]
    utl::info FLW 1063 "butterfly products: extra setup uncertainty removed"
}
