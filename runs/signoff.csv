name,figure,value
xei,bench_cycles,7825
xei,bench_pass_cycles,2072
xei,cell_area_um2,6815.17
xei,core_area_um2,19046.8
xei,die_area_um2,20274.8
xei,excepted_endpoints,32
xei,exceptions,9
xei,hold_slack_ns,0.005945
xei,max_delays_ns,0.941
xei,period_ns,0.941
xei,power_mw,43.8118
xei,setup_slack_ns,0.042955
xei,synth_cells,41243
xei,timed_endpoints,35233
xei,wire_length_um,252505
xei_1250,bench_cycles,7825
xei_1250,bench_pass_cycles,2072
xei_1250,cell_area_um2,6944.88
xei_1250,core_area_um2,19046.8
xei_1250,die_area_um2,20274.8
xei_1250,excepted_endpoints,32
xei_1250,exceptions,9
xei_1250,hold_slack_ns,0.003385
xei_1250,max_delays_ns,0.8
xei_1250,period_ns,0.8
xei_1250,power_mw,50.9616
xei_1250,setup_slack_ns,0.020713
xei_1250,synth_cells,42461
xei_1250,timed_endpoints,35233
xei_1250,wire_length_um,256958
xei_1250_eco1,bench_cycles,7825
xei_1250_eco1,bench_pass_cycles,2072
xei_1250_eco1,cell_area_um2,6927.42
xei_1250_eco1,core_area_um2,19046.8
xei_1250_eco1,die_area_um2,20274.8
xei_1250_eco1,excepted_endpoints,24
xei_1250_eco1,exceptions,9
xei_1250_eco1,hold_slack_ns,0.006243
xei_1250_eco1,max_delays_ns,0.8
xei_1250_eco1,period_ns,0.8
xei_1250_eco1,power_mw,51.3985
xei_1250_eco1,setup_slack_ns,0.019334
xei_1250_eco1,synth_cells,42328
xei_1250_eco1,timed_endpoints,35216
xei_1250_eco1,wire_length_um,257225
xei_1250_eco2,bench_cycles,7825
xei_1250_eco2,bench_pass_cycles,2072
xei_1250_eco2,cell_area_um2,6932.85
xei_1250_eco2,core_area_um2,19046.8
xei_1250_eco2,die_area_um2,20274.8
xei_1250_eco2,excepted_endpoints,24
xei_1250_eco2,exceptions,9
xei_1250_eco2,hold_slack_ns,0.006243
xei_1250_eco2,max_delays_ns,0.8
xei_1250_eco2,period_ns,0.8
xei_1250_eco2,power_mw,51.4016
xei_1250_eco2,setup_slack_ns,0.019314
xei_1250_eco2,synth_cells,43012
xei_1250_eco2,timed_endpoints,35216
xei_1250_eco2,wire_length_um,257754
xei_1250_eco3,bench_cycles,7825
xei_1250_eco3,bench_pass_cycles,2072
xei_1250_eco3,cell_area_um2,7106.9
xei_1250_eco3,core_area_um2,19046.8
xei_1250_eco3,die_area_um2,20274.8
xei_1250_eco3,excepted_endpoints,24
xei_1250_eco3,exceptions,9
xei_1250_eco3,hold_slack_ns,0.006239
xei_1250_eco3,max_delays_ns,0.8
xei_1250_eco3,period_ns,0.8
xei_1250_eco3,power_mw,51.4081
xei_1250_eco3,setup_slack_ns,0.019368
xei_1250_eco3,synth_cells,42615
xei_1250_eco3,timed_endpoints,35216
xei_1250_eco3,wire_length_um,258921
xei_1250_spare,bench_cycles,7825
xei_1250_spare,bench_pass_cycles,2072
xei_1250_spare,cell_area_um2,7106.9
xei_1250_spare,core_area_um2,19046.8
xei_1250_spare,die_area_um2,20274.8
xei_1250_spare,excepted_endpoints,24
xei_1250_spare,exceptions,9
xei_1250_spare,hold_slack_ns,0.006239
xei_1250_spare,max_delays_ns,0.8
xei_1250_spare,period_ns,0.8
xei_1250_spare,power_mw,51.4075
xei_1250_spare,setup_slack_ns,0.019336
xei_1250_spare,synth_cells,43012
xei_1250_spare,timed_endpoints,35216
xei_1250_spare,wire_length_um,258682
xei_eco1,bench_cycles,7825
xei_eco1,bench_pass_cycles,2072
xei_eco1,cell_area_um2,6652.14
xei_eco1,core_area_um2,19046.8
xei_eco1,die_area_um2,20274.8
xei_eco1,excepted_endpoints,24
xei_eco1,exceptions,9
xei_eco1,hold_slack_ns,0.005388
xei_eco1,max_delays_ns,0.941
xei_eco1,period_ns,0.941
xei_eco1,power_mw,43.3451
xei_eco1,setup_slack_ns,0.024452
xei_eco1,synth_cells,41227
xei_eco1,timed_endpoints,35216
xei_eco1,wire_length_um,247791
xei_eco2,bench_cycles,7825
xei_eco2,bench_pass_cycles,2072
xei_eco2,cell_area_um2,6657.45
xei_eco2,core_area_um2,19046.8
xei_eco2,die_area_um2,20274.8
xei_eco2,excepted_endpoints,24
xei_eco2,exceptions,9
xei_eco2,hold_slack_ns,0.005388
xei_eco2,max_delays_ns,0.941
xei_eco2,period_ns,0.941
xei_eco2,power_mw,43.3476
xei_eco2,setup_slack_ns,0.024479
xei_eco2,synth_cells,41998
xei_eco2,timed_endpoints,35216
xei_eco2,wire_length_um,248171
xei_eco3,bench_cycles,7825
xei_eco3,bench_pass_cycles,2072
xei_eco3,cell_area_um2,6757.44
xei_eco3,core_area_um2,19046.8
xei_eco3,die_area_um2,20274.8
xei_eco3,excepted_endpoints,24
xei_eco3,exceptions,9
xei_eco3,hold_slack_ns,0.005388
xei_eco3,max_delays_ns,0.941
xei_eco3,period_ns,0.941
xei_eco3,power_mw,43.3507
xei_eco3,setup_slack_ns,0.024509
xei_eco3,synth_cells,40953
xei_eco3,timed_endpoints,35216
xei_eco3,wire_length_um,248882
xei_spare,bench_cycles,7825
xei_spare,bench_pass_cycles,2072
xei_spare,cell_area_um2,6757.44
xei_spare,core_area_um2,19046.8
xei_spare,die_area_um2,20274.8
xei_spare,excepted_endpoints,24
xei_spare,exceptions,9
xei_spare,hold_slack_ns,0.005388
xei_spare,max_delays_ns,0.941
xei_spare,period_ns,0.941
xei_spare,power_mw,43.3503
xei_spare,setup_slack_ns,0.024483
xei_spare,synth_cells,41998
xei_spare,timed_endpoints,35216
xei_spare,wire_length_um,248686
xei_square,bench_cycles,7825
xei_square,bench_pass_cycles,2072
xei_square,cell_area_um2,6805.03
xei_square,core_area_um2,19073
xei_square,die_area_um2,20085.4
xei_square,excepted_endpoints,32
xei_square,exceptions,9
xei_square,hold_slack_ns,0.004652
xei_square,max_delays_ns,0.941
xei_square,period_ns,0.941
xei_square,power_mw,43.2762
xei_square,setup_slack_ns,0.029746
xei_square,synth_cells,41243
xei_square,timed_endpoints,35233
xei_square,wire_length_um,255360
xei_w128,bench_cycles,7825
xei_w128,bench_pass_cycles,2072
xei_w128,cell_area_um2,6818.6
xei_w128,core_area_um2,19046.8
xei_w128,die_area_um2,20274.8
xei_w128,excepted_endpoints,32
xei_w128,exceptions,9
xei_w128,hold_slack_ns,0.005987
xei_w128,max_delays_ns,0.941
xei_w128,period_ns,0.941
xei_w128,power_mw,41.4372
xei_w128,setup_slack_ns,0.035873
xei_w128,synth_cells,41382
xei_w128,timed_endpoints,34613
xei_w128,wire_length_um,252420
