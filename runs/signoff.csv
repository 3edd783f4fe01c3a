name,figure,value
skiver_dcu,bench_coarse_cycles,3803
skiver_dcu,bench_drain_cycles,55051
skiver_dcu,bench_frame_cycles,93578
skiver_dcu,bench_mbist_cycles,20485
skiver_dcu,cell_area_um2,11730.4
skiver_dcu,core_area_um2,93079
skiver_dcu,die_area_um2,95756.4
skiver_dcu,excepted_endpoints,400
skiver_dcu,exceptions,24
skiver_dcu,hold_slack_ns,0.003518
skiver_dcu,max_delays_ns,5.943
skiver_dcu,period_ns,0.943
skiver_dcu,power_mw,132.42
skiver_dcu,setup_slack_ns,0.012383
skiver_dcu,synth_cells,74667
skiver_dcu,timed_endpoints,76200
skiver_dcu,wire_length_um,508232
skiver_dcu_compact,bench_coarse_cycles,3803
skiver_dcu_compact,bench_drain_cycles,55051
skiver_dcu_compact,bench_frame_cycles,93578
skiver_dcu_compact,bench_mbist_cycles,20485
skiver_dcu_compact,cell_area_um2,11764.4
skiver_dcu_compact,core_area_um2,74122.5
skiver_dcu_compact,die_area_um2,76514.6
skiver_dcu_compact,excepted_endpoints,400
skiver_dcu_compact,exceptions,24
skiver_dcu_compact,hold_slack_ns,0.00665
skiver_dcu_compact,max_delays_ns,5.943
skiver_dcu_compact,period_ns,0.943
skiver_dcu_compact,power_mw,132.662
skiver_dcu_compact,setup_slack_ns,0.00878
skiver_dcu_compact,synth_cells,74211
skiver_dcu_compact,timed_endpoints,76125
skiver_dcu_compact,wire_length_um,527576
skiver_dcu_eco,bench_coarse_cycles,3803
skiver_dcu_eco,bench_drain_cycles,55051
skiver_dcu_eco,bench_frame_cycles,93578
skiver_dcu_eco,bench_mbist_cycles,20485
skiver_dcu_eco,cell_area_um2,11736.9
skiver_dcu_eco,core_area_um2,93079
skiver_dcu_eco,die_area_um2,95756.4
skiver_dcu_eco,excepted_endpoints,400
skiver_dcu_eco,exceptions,24
skiver_dcu_eco,hold_slack_ns,0.004173
skiver_dcu_eco,max_delays_ns,5.943
skiver_dcu_eco,period_ns,0.943
skiver_dcu_eco,power_mw,132.506
skiver_dcu_eco,setup_slack_ns,0.012384
skiver_dcu_eco,synth_cells,74211
skiver_dcu_eco,timed_endpoints,76200
skiver_dcu_eco,wire_length_um,508527
skiver_dcu_eco2,bench_coarse_cycles,3803
skiver_dcu_eco2,bench_drain_cycles,55051
skiver_dcu_eco2,bench_frame_cycles,93578
skiver_dcu_eco2,bench_mbist_cycles,20485
skiver_dcu_eco2,cell_area_um2,11738.4
skiver_dcu_eco2,core_area_um2,93079
skiver_dcu_eco2,die_area_um2,95756.4
skiver_dcu_eco2,excepted_endpoints,400
skiver_dcu_eco2,exceptions,23
skiver_dcu_eco2,hold_slack_ns,0.003391
skiver_dcu_eco2,max_delays_ns,5.943
skiver_dcu_eco2,period_ns,0.943
skiver_dcu_eco2,power_mw,132.513
skiver_dcu_eco2,setup_slack_ns,0.012431
skiver_dcu_eco2,synth_cells,74655
skiver_dcu_eco2,timed_endpoints,76222
skiver_dcu_eco2,wire_length_um,509523
skiver_dcu_fast,bench_coarse_cycles,3803
skiver_dcu_fast,bench_drain_cycles,55051
skiver_dcu_fast,bench_frame_cycles,93578
skiver_dcu_fast,bench_mbist_cycles,20485
skiver_dcu_fast,cell_area_um2,11471.8
skiver_dcu_fast,core_area_um2,74122.5
skiver_dcu_fast,die_area_um2,76514.6
skiver_dcu_fast,excepted_endpoints,400
skiver_dcu_fast,exceptions,23
skiver_dcu_fast,hold_slack_ns,0.005379
skiver_dcu_fast,max_delays_ns,5.833
skiver_dcu_fast,period_ns,0.833
skiver_dcu_fast,power_mw,149.077
skiver_dcu_fast,setup_slack_ns,0.009549
skiver_dcu_fast,synth_cells,76669
skiver_dcu_fast,timed_endpoints,76150
skiver_dcu_fast,wire_length_um,514928
