name,figure,value
encoder_lane,bench_cycles,17824
encoder_lane,bench_symbols_per_thousand_cycles,5521
encoder_lane,cell_area_um2,4795.8
encoder_lane,core_area_um2,12042.6
encoder_lane,die_area_um2,12100.2
encoder_lane,excepted_endpoints,0
encoder_lane,exceptions,2
encoder_lane,hold_slack_ns,0.008052
encoder_lane,period_ns,1.25
encoder_lane,power_mw,26.9679
encoder_lane,setup_slack_ns,0.084655
encoder_lane,synth_cells,20102
encoder_lane,timed_endpoints,34536
encoder_lane,wire_length_um,246397
encoder_lane_128x64,bench_cycles,17824
encoder_lane_128x64,bench_symbols_per_thousand_cycles,5521
encoder_lane_128x64,cell_area_um2,4838.93
encoder_lane_128x64,core_area_um2,12042.6
encoder_lane_128x64,die_area_um2,12100.2
encoder_lane_128x64,excepted_endpoints,0
encoder_lane_128x64,exceptions,2
encoder_lane_128x64,hold_slack_ns,0.007697
encoder_lane_128x64,period_ns,1.25
encoder_lane_128x64,power_mw,27.053
encoder_lane_128x64,setup_slack_ns,0.082914
encoder_lane_128x64,synth_cells,20412
encoder_lane_128x64,timed_endpoints,34792
encoder_lane_128x64,wire_length_um,262193
encoder_lane_1ghz,bench_cycles,17824
encoder_lane_1ghz,bench_symbols_per_thousand_cycles,5521
encoder_lane_1ghz,cell_area_um2,4812.81
encoder_lane_1ghz,core_area_um2,12042.6
encoder_lane_1ghz,die_area_um2,12100.2
encoder_lane_1ghz,excepted_endpoints,0
encoder_lane_1ghz,exceptions,2
encoder_lane_1ghz,hold_slack_ns,0.008108
encoder_lane_1ghz,period_ns,1
encoder_lane_1ghz,power_mw,33.6517
encoder_lane_1ghz,setup_slack_ns,0.068403
encoder_lane_1ghz,synth_cells,20126
encoder_lane_1ghz,timed_endpoints,34536
encoder_lane_1ghz,wire_length_um,247101
encoder_lane_compact,bench_cycles,17824
encoder_lane_compact,bench_symbols_per_thousand_cycles,5521
encoder_lane_compact,cell_area_um2,4725.28
encoder_lane_compact,core_area_um2,10470.5
encoder_lane_compact,die_area_um2,10524
encoder_lane_compact,excepted_endpoints,0
encoder_lane_compact,exceptions,2
encoder_lane_compact,hold_slack_ns,0.007944
encoder_lane_compact,period_ns,1.25
encoder_lane_compact,power_mw,27.0036
encoder_lane_compact,setup_slack_ns,0.094042
encoder_lane_compact,synth_cells,20102
encoder_lane_compact,timed_endpoints,34536
encoder_lane_compact,wire_length_um,226529
entropy_encoder,bench_cycles,17824
entropy_encoder,bench_symbols_per_thousand_cycles,5521
entropy_encoder,cell_area_um2,3583.94
entropy_encoder,core_area_um2,85642.9
entropy_encoder,die_area_um2,85835.4
entropy_encoder,excepted_endpoints,1320
entropy_encoder,exceptions,10
entropy_encoder,hold_slack_ns,0.011129
entropy_encoder,max_delays_ns,1.25
entropy_encoder,period_ns,1.25
entropy_encoder,power_mw,173.439
entropy_encoder,setup_slack_ns,0.158628
entropy_encoder,synth_cells,13314
entropy_encoder,timed_endpoints,27766
entropy_encoder,wire_length_um,641426
entropy_encoder_128x64,bench_cycles,17824
entropy_encoder_128x64,bench_symbols_per_thousand_cycles,5521
entropy_encoder_128x64,cell_area_um2,3548.2
entropy_encoder_128x64,core_area_um2,85642.9
entropy_encoder_128x64,die_area_um2,85835.4
entropy_encoder_128x64,excepted_endpoints,1320
entropy_encoder_128x64,exceptions,10
entropy_encoder_128x64,hold_slack_ns,0.011558
entropy_encoder_128x64,max_delays_ns,1.25
entropy_encoder_128x64,period_ns,1.25
entropy_encoder_128x64,power_mw,173.798
entropy_encoder_128x64,setup_slack_ns,0.107604
entropy_encoder_128x64,synth_cells,13314
entropy_encoder_128x64,timed_endpoints,27766
entropy_encoder_128x64,wire_length_um,641715
entropy_encoder_1ghz,bench_cycles,17824
entropy_encoder_1ghz,bench_symbols_per_thousand_cycles,5521
entropy_encoder_1ghz,cell_area_um2,3593.77
entropy_encoder_1ghz,core_area_um2,85642.9
entropy_encoder_1ghz,die_area_um2,85835.4
entropy_encoder_1ghz,excepted_endpoints,1320
entropy_encoder_1ghz,exceptions,10
entropy_encoder_1ghz,hold_slack_ns,0.011028
entropy_encoder_1ghz,max_delays_ns,2.25
entropy_encoder_1ghz,period_ns,1
entropy_encoder_1ghz,power_mw,214.837
entropy_encoder_1ghz,setup_slack_ns,0.091648
entropy_encoder_1ghz,synth_cells,13336
entropy_encoder_1ghz,timed_endpoints,27766
entropy_encoder_1ghz,wire_length_um,645512
entropy_encoder_compact,bench_cycles,17824
entropy_encoder_compact,bench_symbols_per_thousand_cycles,5521
entropy_encoder_compact,cell_area_um2,3496.84
entropy_encoder_compact,core_area_um2,75360.9
entropy_encoder_compact,die_area_um2,75540.7
entropy_encoder_compact,excepted_endpoints,1320
entropy_encoder_compact,exceptions,10
entropy_encoder_compact,hold_slack_ns,0.011018
entropy_encoder_compact,max_delays_ns,1.25
entropy_encoder_compact,period_ns,1.25
entropy_encoder_compact,power_mw,172.904
entropy_encoder_compact,setup_slack_ns,0.090223
entropy_encoder_compact,synth_cells,13314
entropy_encoder_compact,timed_endpoints,27766
entropy_encoder_compact,wire_length_um,580663
