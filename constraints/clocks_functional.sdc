# ----------------------------------------------------------------------------
# clocks_functional.sdc
# Clocks of the functional and BIST modes
# ----------------------------------------------------------------------------

# Core, ring and test clocks
create_clock -name core_clk -period 7.5   [get_ports core_clk]
create_clock -name ring_clk -period 32.0  [get_ports ring_clk]
create_clock -name tck      -period 50.0  [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ring_clk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk tck}]
