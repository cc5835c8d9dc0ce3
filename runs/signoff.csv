name,figure,value
dumaguete_ec,bench_cycles,1717
dumaguete_ec,bench_rebuild_latency_cycles,8
dumaguete_ec,bench_slots_live_at_once,64
dumaguete_ec,bench_workload_end_ns,1337
dumaguete_ec,bench_workload_lines_per_kcycle,501
dumaguete_ec,bench_workload_start_ns,525
dumaguete_ec,cell_area_um2,14952.2
dumaguete_ec,core_area_um2,44676.3
dumaguete_ec,die_area_um2,47000.7
dumaguete_ec,excepted_endpoints,508
dumaguete_ec,exceptions,8
dumaguete_ec,hold_slack_ns,0.001985
dumaguete_ec,max_delays_ns,0.833
dumaguete_ec,period_ns,0.833
dumaguete_ec,power_mw,99.6658
dumaguete_ec,setup_slack_ns,0.00525
dumaguete_ec,synth_cells,83217
dumaguete_ec,timed_endpoints,86708
dumaguete_ec,wire_length_um,1.1181e+06
dumaguete_ec_eco,bench_cycles,1717
dumaguete_ec_eco,bench_rebuild_latency_cycles,8
dumaguete_ec_eco,bench_slots_live_at_once,64
dumaguete_ec_eco,bench_workload_end_ns,1337
dumaguete_ec_eco,bench_workload_lines_per_kcycle,501
dumaguete_ec_eco,bench_workload_start_ns,525
dumaguete_ec_eco,cell_area_um2,14952.2
dumaguete_ec_eco,core_area_um2,44676.3
dumaguete_ec_eco,die_area_um2,47000.7
dumaguete_ec_eco,excepted_endpoints,508
dumaguete_ec_eco,exceptions,8
dumaguete_ec_eco,hold_slack_ns,0.001985
dumaguete_ec_eco,max_delays_ns,0.833
dumaguete_ec_eco,period_ns,0.833
dumaguete_ec_eco,power_mw,99.6669
dumaguete_ec_eco,setup_slack_ns,0.00525
dumaguete_ec_eco,synth_cells,84197
dumaguete_ec_eco,timed_endpoints,86708
dumaguete_ec_eco,wire_length_um,1.11809e+06
