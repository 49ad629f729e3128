name,figure,value
encoder_lane,bench_cycles,17824
encoder_lane,bench_symbols_per_thousand_cycles,5521
encoder_lane,cell_area_um2,4756.74
encoder_lane,core_area_um2,12042.6
encoder_lane,die_area_um2,12100.2
encoder_lane,excepted_endpoints,0
encoder_lane,exceptions,2
encoder_lane,hold_slack_ns,0.00763
encoder_lane,period_ns,1.25
encoder_lane,power_mw,26.9406
encoder_lane,setup_slack_ns,0.055142
encoder_lane,synth_cells,20102
encoder_lane,timed_endpoints,34536
encoder_lane,wire_length_um,245696
encoder_lane_1ghz,bench_cycles,17824
encoder_lane_1ghz,bench_symbols_per_thousand_cycles,5521
encoder_lane_1ghz,cell_area_um2,4757.53
encoder_lane_1ghz,core_area_um2,12042.6
encoder_lane_1ghz,die_area_um2,12100.2
encoder_lane_1ghz,excepted_endpoints,0
encoder_lane_1ghz,exceptions,2
encoder_lane_1ghz,hold_slack_ns,0.007813
encoder_lane_1ghz,period_ns,1
encoder_lane_1ghz,power_mw,33.5853
encoder_lane_1ghz,setup_slack_ns,0.05288
encoder_lane_1ghz,synth_cells,20126
encoder_lane_1ghz,timed_endpoints,34536
encoder_lane_1ghz,wire_length_um,240663
entropy_encoder,bench_cycles,17824
entropy_encoder,bench_symbols_per_thousand_cycles,5521
entropy_encoder,cell_area_um2,3500.12
entropy_encoder,core_area_um2,85642.9
entropy_encoder,die_area_um2,85835.4
entropy_encoder,excepted_endpoints,1320
entropy_encoder,exceptions,10
entropy_encoder,hold_slack_ns,0.011093
entropy_encoder,max_delays_ns,1.25
entropy_encoder,period_ns,1.25
entropy_encoder,power_mw,172.898
entropy_encoder,setup_slack_ns,0.090141
entropy_encoder,synth_cells,13281
entropy_encoder,timed_endpoints,27766
entropy_encoder,wire_length_um,636155
entropy_encoder_1ghz,bench_cycles,17824
entropy_encoder_1ghz,bench_symbols_per_thousand_cycles,5521
entropy_encoder_1ghz,cell_area_um2,3543.2
entropy_encoder_1ghz,core_area_um2,85642.9
entropy_encoder_1ghz,die_area_um2,85835.4
entropy_encoder_1ghz,excepted_endpoints,1320
entropy_encoder_1ghz,exceptions,10
entropy_encoder_1ghz,hold_slack_ns,0.010816
entropy_encoder_1ghz,max_delays_ns,2.25
entropy_encoder_1ghz,period_ns,1
entropy_encoder_1ghz,power_mw,213.915
entropy_encoder_1ghz,setup_slack_ns,0.104173
entropy_encoder_1ghz,synth_cells,13250
entropy_encoder_1ghz,timed_endpoints,27766
entropy_encoder_1ghz,wire_length_um,638979
