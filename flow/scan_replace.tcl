# =============================================================================
# scan_replace.tcl
# Scan flop replacement before the power grid
# =============================================================================

# This runs before the grid is built, because scan_replace crashes on a
# block that already has its power grid on this platform.

set block [ord::get_db_block]

# TAP flops kept plain
# The TAP controller, its instruction register and the test-mode flops hold
# the test mode itself, so shifting them would change the mode under test.
# The other falling-edge TAP flops (tdo, tdo_en, the BIST request toggle and the BIST start flag) stay
# out as well. In a rising-edge chain a bit would pass through them and the
# next flop in one shift cycle, and in capture they would get only half a
# test cycle after the scan_en budget. The TAP is found as the owner of the
# flop that drives tdo.
set tdo_flop [[[[$block findBTerm tdo] getNet] getFirstOutput] getInst]
if {![string match sg13g2_df* [[$tdo_flop getMaster] getName]]} {
    utl::error FLW 901 "tdo is driven by [$tdo_flop getName], not by a TAP flop"
}
set tap [string range [$tdo_flop getName] 0 [string last . [$tdo_flop getName]]]

set kept {}
foreach inst [$block getInsts] {
    foreach register {state ir bist_mode bist_request scan_mode tdo start_pending} {
        if {[string match "${tap}${register}*" [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
}
utl::info FLW 902 "[llength $kept] TAP control flops under $tap stay out of scan"

scan_replace

foreach inst $kept {
    $inst setDoNotTouch 0
}

# Flop count
set scanned 0
set plain   0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scanned
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
utl::info FLW 903 "$scanned scan flops, $plain plain flops"
report_design_area
