# ----------------------------------------------------------------------------
# clocks_test.sdc
# Tester clocks of the scan shift and capture modes
# ----------------------------------------------------------------------------

# The tester drives all three clock pins from one 25 MHz edge, so the
# clocks share a waveform and every path between domains is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tck      -period 40.0 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ring_clk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk tck}]
