name,figure,value
xei,bench_cycles,7825
xei,bench_pass_cycles,2072
xei,cell_area_um2,6940.08
xei,core_area_um2,19046.8
xei,die_area_um2,20274.8
xei,excepted_endpoints,24
xei,exceptions,9
xei,hold_slack_ns,0.010734
xei,max_delays_ns,0.941
xei,period_ns,0.941
xei,power_mw,47.472
xei,setup_slack_ns,0.015121
xei,synth_cells,41319
xei,timed_endpoints,35136
xei,wire_length_um,262790
