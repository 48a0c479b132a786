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

# scan_en into the ring and TAP domains
# scan_en changes only in the test modes, where every domain runs at the
# tester's 40 ns and the port has 40% of it. Its paths to ring and TAP flops
# get the rest of that period here instead of the core crossing bound, which
# counted the core tree against a bound that ignores it. The falling-edge
# TAP flops need far less in capture mode; their own short scan-enable tree
# (scan_stitch.tcl) serves them, because a bound here would count the core
# tree's latency in the port's input delay.
set_max_delay 24.0 -from [get_ports scan_en] -to [get_clocks {ring_clk tck}]

# scan_en into the core flip-flops
# Its scan-enable pins are timed against one core cycle here, from an input
# delay of 40% of that cycle, so at 7.5 ns the tree to about 3,600 flip-flops
# read -1.24 ns before repair (trial p3). The port changes only in the test
# modes, so these paths get the rest of the 40 ns test period as above, and
# sign-off times them in capture mode at the tester's clock.
set_max_delay 24.0 -from [get_ports scan_en] -to [get_clocks core_clk]

# scan_en into the SRAM enables
# The wrappers hold every macro enable off while scan_en is high. Timed
# against one core cycle, the paths from the south pin to the macros on the
# north edge read -1.6 ns after the tree (run route-5c) and drew repair
# away from the datapath. The port changes only in the test modes, so these
# paths get the rest of the 40 ns test period as above. Sign-off times them
# in capture mode at the tester's clock.
set_max_delay 24.0 -from [get_ports scan_en] \
    -to [get_pins {u_*.u_sram/A_MEN u_*.u_sram/A_WEN u_*.u_sram/A_REN u_*.u_sram/A_BIST_EN u_*.u_sram/A_BIST_MEN u_*.u_sram/A_BIST_WEN u_*.u_sram/A_BIST_REN}]

# Hold between the clocks stays timed in this file. The tester clocks every
# domain from one edge in capture, so these paths get their hold repaired
# here for the test modes.
