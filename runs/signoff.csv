name,figure,value
cpd_locator,bench_bist_end_ns,42587
cpd_locator,bench_bist_start_ns,2087
cpd_locator,bench_block_cycles,11482
cpd_locator,bench_run_end_ns,770146
cpd_locator,bench_run_start_ns,284835
cpd_locator,cell_area_um2,786962
cpd_locator,core_area_um2,4.28643e+06
cpd_locator,die_area_um2,4.91214e+06
cpd_locator,excepted_endpoints,1618
cpd_locator,exceptions,24
cpd_locator,hold_slack_ns,0.064674
cpd_locator,max_delays_ns,134.333
cpd_locator,period_ns,8.333
cpd_locator,power_mw,98.6653
cpd_locator,setup_slack_ns,0.428692
cpd_locator,synth_cells,84067
cpd_locator,timed_endpoints,42205
cpd_locator,wire_length_um,3.71822e+06
