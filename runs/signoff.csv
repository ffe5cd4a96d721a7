name,figure,value
dorsten_cbu,bench_cycles,2040
dorsten_cbu,bench_hit_checks_per_cycle,2
dorsten_cbu,bench_hit_latency_cycles,7
dorsten_cbu,bench_one_bank_latency_cycles,7
dorsten_cbu,bench_steady_end_ns,1831.2
dorsten_cbu,bench_steady_start_ns,926.7
dorsten_cbu,bench_tracker_depth,40
dorsten_cbu,cell_area_um2,13189.7
dorsten_cbu,core_area_um2,34163.4
dorsten_cbu,die_area_um2,37339.3
dorsten_cbu,excepted_endpoints,1598
dorsten_cbu,exceptions,12
dorsten_cbu,hold_slack_ns,0.006147
dorsten_cbu,max_delays_ns,0.909
dorsten_cbu,period_ns,0.909
dorsten_cbu,power_mw,74.732
dorsten_cbu,setup_slack_ns,0.034599
dorsten_cbu,synth_cells,57368
dorsten_cbu,timed_endpoints,76151
dorsten_cbu,wire_length_um,1.04432e+06
dorsten_cbu_a1,bench_cycles,2040
dorsten_cbu_a1,bench_hit_checks_per_cycle,2
dorsten_cbu_a1,bench_hit_latency_cycles,7
dorsten_cbu_a1,bench_one_bank_latency_cycles,7
dorsten_cbu_a1,bench_steady_end_ns,1831.2
dorsten_cbu_a1,bench_steady_start_ns,926.7
dorsten_cbu_a1,bench_tracker_depth,40
dorsten_cbu_a1,cell_area_um2,13189.7
dorsten_cbu_a1,core_area_um2,34163.4
dorsten_cbu_a1,die_area_um2,37339.3
dorsten_cbu_a1,excepted_endpoints,1604
dorsten_cbu_a1,exceptions,12
dorsten_cbu_a1,hold_slack_ns,0.006147
dorsten_cbu_a1,max_delays_ns,0.909
dorsten_cbu_a1,period_ns,0.909
dorsten_cbu_a1,power_mw,74.7514
dorsten_cbu_a1,setup_slack_ns,0.026398
dorsten_cbu_a1,synth_cells,57359
dorsten_cbu_a1,timed_endpoints,76155
dorsten_cbu_a1,wire_length_um,1.04773e+06
dorsten_cbu_b0,bench_cycles,2040
dorsten_cbu_b0,bench_hit_checks_per_cycle,2
dorsten_cbu_b0,bench_hit_latency_cycles,7
dorsten_cbu_b0,bench_one_bank_latency_cycles,7
dorsten_cbu_b0,bench_steady_end_ns,1831.2
dorsten_cbu_b0,bench_steady_start_ns,926.7
dorsten_cbu_b0,bench_tracker_depth,40
dorsten_cbu_b0,cell_area_um2,12628.5
dorsten_cbu_b0,core_area_um2,34163.4
dorsten_cbu_b0,die_area_um2,37339.3
dorsten_cbu_b0,excepted_endpoints,1650
dorsten_cbu_b0,exceptions,13
dorsten_cbu_b0,hold_slack_ns,0.012687
dorsten_cbu_b0,max_delays_ns,0.909
dorsten_cbu_b0,period_ns,0.909
dorsten_cbu_b0,power_mw,72.7931
dorsten_cbu_b0,setup_slack_ns,0.020351
dorsten_cbu_b0,synth_cells,57359
dorsten_cbu_b0,timed_endpoints,76156
dorsten_cbu_b0,wire_length_um,1.03295e+06
dorsten_cbu_c0,bench_cycles,2043
dorsten_cbu_c0,bench_hit_checks_per_cycle,2
dorsten_cbu_c0,bench_hit_latency_cycles,7
dorsten_cbu_c0,bench_one_bank_latency_cycles,7
dorsten_cbu_c0,bench_steady_end_ns,1680.6
dorsten_cbu_c0,bench_steady_start_ns,851.7
dorsten_cbu_c0,bench_tracker_depth,40
dorsten_cbu_c0,cell_area_um2,13084
dorsten_cbu_c0,core_area_um2,34163.4
dorsten_cbu_c0,die_area_um2,37339.3
dorsten_cbu_c0,excepted_endpoints,1658
dorsten_cbu_c0,exceptions,4
dorsten_cbu_c0,hold_slack_ns,0.007326
dorsten_cbu_c0,max_delays_ns,0.833
dorsten_cbu_c0,period_ns,0.833
dorsten_cbu_c0,power_mw,80.6956
dorsten_cbu_c0,setup_slack_ns,0.02739
dorsten_cbu_c0,synth_cells,58745
dorsten_cbu_c0,timed_endpoints,78647
dorsten_cbu_c0,wire_length_um,1.09832e+06
