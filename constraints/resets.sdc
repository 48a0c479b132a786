# ----------------------------------------------------------------------------
# resets.sdc
# Bounds on the asynchronous reset inputs
# ----------------------------------------------------------------------------

set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set tck_period  [get_property [get_clocks tck] period]

# Core reset
# core_rst_n comes with no clock and is released through synchronizers in
# the core and ring domains, so its delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# the synchronizers absorb a removal miss

# Ring reset
# ring_rst_n is released through the ring synchronizer, so its delay is
# bounded to one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] ;# the synchronizer absorbs a removal miss

# Test reset
# trst_n clears the TAP directly. It is released within the 40% budget of
# the other TAP inputs, so its release must meet recovery at every TAP flop
# within the remaining 60% of the TCK period.
set_max_delay [expr {0.6 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n] ;# TMS is high while TRST is released, so a removal miss keeps Test-Logic-Reset
