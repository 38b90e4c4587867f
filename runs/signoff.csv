name,figure,value
xei,bench_cycles,7825
xei,bench_pass_cycles,2072
xei,cell_area_um2,6907.17
xei,core_area_um2,19046.8
xei,die_area_um2,20274.8
xei,excepted_endpoints,24
xei,exceptions,9
xei,hold_slack_ns,0.012347
xei,max_delays_ns,0.941
xei,period_ns,0.941
xei,power_mw,43.4838
xei,setup_slack_ns,0.011381
xei,synth_cells,40845
xei,timed_endpoints,35136
xei,wire_length_um,261944
