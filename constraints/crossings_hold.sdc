# ----------------------------------------------------------------------------
# crossings_hold.sdc
# Hold between the asynchronous clocks, not timed
# ----------------------------------------------------------------------------

# The functional clocks have no phase relation, so a hold check between them
# has no meaning. Setup on the same paths is bounded in the crossings file.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tck]      -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
