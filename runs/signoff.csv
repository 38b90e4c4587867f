name,figure,value
xei,bench_cycles,7825
xei,bench_pass_cycles,2072
xei,cell_area_um2,6648.54
xei,core_area_um2,19046.8
xei,die_area_um2,20274.8
xei,excepted_endpoints,24
xei,exceptions,9
xei,hold_slack_ns,0.005388
xei,max_delays_ns,0.941
xei,period_ns,0.941
xei,power_mw,43.3424
xei,setup_slack_ns,0.024371
xei,synth_cells,41111
xei,timed_endpoints,35211
xei,wire_length_um,247179
