name,figure,value
cpd_locator,bench_bist_end_ns,42587
cpd_locator,bench_bist_start_ns,2087
cpd_locator,bench_block_cycles,11482
cpd_locator,bench_run_end_ns,770146
cpd_locator,bench_run_start_ns,284835
cpd_locator,cell_area_um2,800352
cpd_locator,core_area_um2,4.28643e+06
cpd_locator,die_area_um2,4.91214e+06
cpd_locator,excepted_endpoints,1598
cpd_locator,exceptions,24
cpd_locator,hold_slack_ns,0.030105
cpd_locator,max_delays_ns,134.333
cpd_locator,period_ns,8.333
cpd_locator,power_mw,111.89
cpd_locator,setup_slack_ns,0.243108
cpd_locator,synth_cells,87771
cpd_locator,timed_endpoints,41913
cpd_locator,wire_length_um,3.77849e+06
