# ----------------------------------------------------------------------------
# cpd_locator.sdc
# Constraints that the implementation flow times and repairs
# ----------------------------------------------------------------------------

# The flow reads a copy of this file from its results folder, so the shared
# files are found from the design folder that the flow exports.
if {[info exists ::env(DESIGN_DIR)]} {
    set constraints [file normalize [file join $::env(DESIGN_DIR) .. constraints]]
} else {
    set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
}

# Functional clocks, environment and budgets
# scan_en and the TAP mode flops are left free, so that the scan paths are
# timed beside the functional ones and the shift paths get hold repair.
source $constraints/clocks_functional.sdc
source $constraints/environment.sdc
source $constraints/ports.sdc

source $constraints/resets.sdc
source $constraints/crossings.sdc

# scan_mode into the ring domain
# scan_mode is free here, and its paths into the ring reset synchronizer
# are bounded like the other crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks ring_clk]

# Hold between the clocks stays timed in this file. The tester clocks every
# domain from one edge in capture, so these paths get their hold repaired
# here for the test modes.
