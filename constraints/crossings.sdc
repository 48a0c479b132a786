# ----------------------------------------------------------------------------
# crossings.sdc
# Bounds on paths between the asynchronous clocks
# ----------------------------------------------------------------------------

# Every crossing is bounded to one core period, the shortest in the design,
# so that held data settles before its synchronized qualifier is seen.
set crossing_bound [get_property [get_clocks core_clk] period]

# Ring request and payload
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core acknowledge and reply
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# BIST request from the TAP
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]

# BIST status into the TAP
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
