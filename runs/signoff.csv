name,figure,value
encoder_lane,bench_cycles,17824
encoder_lane,bench_symbols_per_thousand_cycles,5521
encoder_lane,cell_area_um2,4788.38
encoder_lane,core_area_um2,12042.6
encoder_lane,die_area_um2,12100.2
encoder_lane,excepted_endpoints,0
encoder_lane,exceptions,2
encoder_lane,hold_slack_ns,0.00746
encoder_lane,period_ns,1.25
encoder_lane,power_mw,26.9547
encoder_lane,setup_slack_ns,0.030748
encoder_lane,synth_cells,20102
encoder_lane,timed_endpoints,34536
encoder_lane,wire_length_um,248533
encoder_lane_1ghz,bench_cycles,17824
encoder_lane_1ghz,bench_symbols_per_thousand_cycles,5521
encoder_lane_1ghz,cell_area_um2,4787.21
encoder_lane_1ghz,core_area_um2,12042.6
encoder_lane_1ghz,die_area_um2,12100.2
encoder_lane_1ghz,excepted_endpoints,0
encoder_lane_1ghz,exceptions,2
encoder_lane_1ghz,hold_slack_ns,0.007548
encoder_lane_1ghz,period_ns,1
encoder_lane_1ghz,power_mw,33.6135
encoder_lane_1ghz,setup_slack_ns,0.061763
encoder_lane_1ghz,synth_cells,20126
encoder_lane_1ghz,timed_endpoints,34536
encoder_lane_1ghz,wire_length_um,243078
entropy_encoder,bench_cycles,17824
entropy_encoder,bench_symbols_per_thousand_cycles,5521
entropy_encoder,cell_area_um2,3571.11
entropy_encoder,core_area_um2,85642.9
entropy_encoder,die_area_um2,85835.4
entropy_encoder,excepted_endpoints,1320
entropy_encoder,exceptions,10
entropy_encoder,hold_slack_ns,0.01142
entropy_encoder,max_delays_ns,1.25
entropy_encoder,period_ns,1.25
entropy_encoder,power_mw,173.225
entropy_encoder,setup_slack_ns,0.126073
entropy_encoder,synth_cells,13281
entropy_encoder,timed_endpoints,27766
entropy_encoder,wire_length_um,627031
entropy_encoder_1ghz,bench_cycles,17824
entropy_encoder_1ghz,bench_symbols_per_thousand_cycles,5521
entropy_encoder_1ghz,cell_area_um2,3565.38
entropy_encoder_1ghz,core_area_um2,85642.9
entropy_encoder_1ghz,die_area_um2,85835.4
entropy_encoder_1ghz,excepted_endpoints,1320
entropy_encoder_1ghz,exceptions,10
entropy_encoder_1ghz,hold_slack_ns,0.011255
entropy_encoder_1ghz,max_delays_ns,2.25
entropy_encoder_1ghz,period_ns,1
entropy_encoder_1ghz,power_mw,214.457
entropy_encoder_1ghz,setup_slack_ns,0.090422
entropy_encoder_1ghz,synth_cells,13250
entropy_encoder_1ghz,timed_endpoints,27766
entropy_encoder_1ghz,wire_length_um,634221
entropy_encoder_1ghz_eco2,bench_cycles,17824
entropy_encoder_1ghz_eco2,bench_symbols_per_thousand_cycles,5521
entropy_encoder_1ghz_eco2,cell_area_um2,3565.38
entropy_encoder_1ghz_eco2,core_area_um2,85642.9
entropy_encoder_1ghz_eco2,die_area_um2,85835.4
entropy_encoder_1ghz_eco2,excepted_endpoints,1320
entropy_encoder_1ghz_eco2,exceptions,10
entropy_encoder_1ghz_eco2,hold_slack_ns,0.011255
entropy_encoder_1ghz_eco2,max_delays_ns,2.25
entropy_encoder_1ghz_eco2,period_ns,1
entropy_encoder_1ghz_eco2,power_mw,214.458
entropy_encoder_1ghz_eco2,setup_slack_ns,0.090422
entropy_encoder_1ghz_eco2,synth_cells,13283
entropy_encoder_1ghz_eco2,timed_endpoints,27766
entropy_encoder_1ghz_eco2,wire_length_um,634351
entropy_encoder_eco2,bench_cycles,17824
entropy_encoder_eco2,bench_symbols_per_thousand_cycles,5521
entropy_encoder_eco2,cell_area_um2,3571.11
entropy_encoder_eco2,core_area_um2,85642.9
entropy_encoder_eco2,die_area_um2,85835.4
entropy_encoder_eco2,excepted_endpoints,1320
entropy_encoder_eco2,exceptions,10
entropy_encoder_eco2,hold_slack_ns,0.011425
entropy_encoder_eco2,max_delays_ns,1.25
entropy_encoder_eco2,period_ns,1.25
entropy_encoder_eco2,power_mw,173.225
entropy_encoder_eco2,setup_slack_ns,0.126073
entropy_encoder_eco2,synth_cells,13286
entropy_encoder_eco2,timed_endpoints,27766
entropy_encoder_eco2,wire_length_um,627100
