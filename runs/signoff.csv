name,figure,value
wfe_lane,bench_cycles,29531
wfe_lane,bench_flit_to_il_cycles,10
wfe_lane,bench_visit_cycles,7
wfe_lane,cell_area_um2,3068.61
wfe_lane,core_area_um2,7692.29
wfe_lane,die_area_um2,8099.83
wfe_lane,excepted_endpoints,0
wfe_lane,exceptions,2
wfe_lane,hold_slack_ns,0.005779
wfe_lane,period_ns,1.25
wfe_lane,power_mw,24.1736
wfe_lane,setup_slack_ns,0.089703
wfe_lane,synth_cells,15349
wfe_lane,timed_endpoints,18838
wfe_lane,wire_length_um,135681
wfe_lane_900,bench_cycles,29769
wfe_lane_900,bench_flit_to_il_cycles,10
wfe_lane_900,bench_visit_cycles,7
wfe_lane_900,cell_area_um2,3186.14
wfe_lane_900,core_area_um2,7692.29
wfe_lane_900,die_area_um2,8100.09
wfe_lane_900,excepted_endpoints,0
wfe_lane_900,exceptions,2
wfe_lane_900,hold_slack_ns,0.007209
wfe_lane_900,period_ns,1.111
wfe_lane_900,power_mw,27.128
wfe_lane_900,setup_slack_ns,0.043849
wfe_lane_900,synth_cells,16120
wfe_lane_900,timed_endpoints,18838
wfe_lane_900,wire_length_um,134778
wfe_lane_900_eco,bench_cycles,29769
wfe_lane_900_eco,bench_flit_to_il_cycles,10
wfe_lane_900_eco,bench_visit_cycles,7
wfe_lane_900_eco,cell_area_um2,3186.14
wfe_lane_900_eco,core_area_um2,7692.29
wfe_lane_900_eco,die_area_um2,8100.09
wfe_lane_900_eco,excepted_endpoints,0
wfe_lane_900_eco,exceptions,2
wfe_lane_900_eco,hold_slack_ns,0.007209
wfe_lane_900_eco,period_ns,1.111
wfe_lane_900_eco,power_mw,27.128
wfe_lane_900_eco,setup_slack_ns,0.043849
wfe_lane_900_eco,synth_cells,16120
wfe_lane_900_eco,timed_endpoints,18838
wfe_lane_900_eco,wire_length_um,134778
wfe_lane_eco,bench_cycles,29531
wfe_lane_eco,bench_flit_to_il_cycles,10
wfe_lane_eco,bench_visit_cycles,7
wfe_lane_eco,cell_area_um2,3068.61
wfe_lane_eco,core_area_um2,7692.29
wfe_lane_eco,die_area_um2,8099.83
wfe_lane_eco,excepted_endpoints,0
wfe_lane_eco,exceptions,2
wfe_lane_eco,hold_slack_ns,0.005779
wfe_lane_eco,period_ns,1.25
wfe_lane_eco,power_mw,24.1736
wfe_lane_eco,setup_slack_ns,0.089703
wfe_lane_eco,synth_cells,15349
wfe_lane_eco,timed_endpoints,18838
wfe_lane_eco,wire_length_um,135681
wfe_top,bench_cycles,29531
wfe_top,bench_flit_to_il_cycles,10
wfe_top,bench_visit_cycles,7
wfe_top,cell_area_um2,2834.66
wfe_top,core_area_um2,62883.2
wfe_top,die_area_um2,63994.2
wfe_top,excepted_endpoints,348
wfe_top,exceptions,9
wfe_top,hold_slack_ns,0.009242
wfe_top,max_delays_ns,1.25
wfe_top,period_ns,1.25
wfe_top,power_mw,141.977
wfe_top,setup_slack_ns,0.290114
wfe_top,synth_cells,12556
wfe_top,timed_endpoints,19224
wfe_top,wire_length_um,278036
wfe_top_900,bench_cycles,29769
wfe_top_900,bench_flit_to_il_cycles,10
wfe_top_900,bench_visit_cycles,7
wfe_top_900,cell_area_um2,2859.21
wfe_top_900,core_area_um2,62883.2
wfe_top_900,die_area_um2,63994.2
wfe_top_900,excepted_endpoints,348
wfe_top_900,exceptions,9
wfe_top_900,hold_slack_ns,0.008209
wfe_top_900,max_delays_ns,1.111
wfe_top_900,period_ns,1.111
wfe_top_900,power_mw,159.3
wfe_top_900,setup_slack_ns,0.215505
wfe_top_900,synth_cells,12615
wfe_top_900,timed_endpoints,19224
wfe_top_900,wire_length_um,274376
wfe_top_900_eco,bench_cycles,29769
wfe_top_900_eco,bench_flit_to_il_cycles,10
wfe_top_900_eco,bench_visit_cycles,7
wfe_top_900_eco,cell_area_um2,2859.21
wfe_top_900_eco,core_area_um2,62883.2
wfe_top_900_eco,die_area_um2,63994.2
wfe_top_900_eco,excepted_endpoints,348
wfe_top_900_eco,exceptions,9
wfe_top_900_eco,hold_slack_ns,0.008209
wfe_top_900_eco,max_delays_ns,1.111
wfe_top_900_eco,period_ns,1.111
wfe_top_900_eco,power_mw,159.3
wfe_top_900_eco,setup_slack_ns,0.158662
wfe_top_900_eco,synth_cells,12615
wfe_top_900_eco,timed_endpoints,19224
wfe_top_900_eco,wire_length_um,274452
wfe_top_eco,bench_cycles,29531
wfe_top_eco,bench_flit_to_il_cycles,10
wfe_top_eco,bench_visit_cycles,7
wfe_top_eco,cell_area_um2,2834.66
wfe_top_eco,core_area_um2,62883.2
wfe_top_eco,die_area_um2,63994.2
wfe_top_eco,excepted_endpoints,348
wfe_top_eco,exceptions,9
wfe_top_eco,hold_slack_ns,0.009242
wfe_top_eco,max_delays_ns,1.25
wfe_top_eco,period_ns,1.25
wfe_top_eco,power_mw,141.977
wfe_top_eco,setup_slack_ns,0.26173
wfe_top_eco,synth_cells,12556
wfe_top_eco,timed_endpoints,19224
wfe_top_eco,wire_length_um,277862
