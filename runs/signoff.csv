name,figure,value
fxu_slice,bench_dense_flits_per_cycle,1
fxu_slice,bench_probe_kill_cycles,7
fxu_slice,bench_probes_per_cycle,6.02
fxu_slice,bench_rate_alternating_full,6.84
fxu_slice,bench_rate_dense_30,13.88
fxu_slice,bench_rate_dense_full,13.8
fxu_slice,bench_rate_dense_half,13.86
fxu_slice,bench_rate_eight_children,8
fxu_slice,bench_rate_five_children,8
fxu_slice,bench_rate_four_children,13.46
fxu_slice,bench_rate_geometric_4,11.32
fxu_slice,bench_rate_mixed_1_16,13.34
fxu_slice,bench_rate_mixed_1_16_half,13.1
fxu_slice,bench_rate_mixed_1_3,6.02
fxu_slice,bench_rate_mixed_1_8,12.4
fxu_slice,bench_rate_packed_2,8
fxu_slice,bench_rate_single_probe,4
fxu_slice,bench_rate_six_children,8
fxu_slice,bench_rate_three_children,13.54
fxu_slice,bench_rate_two_children,13.52
fxu_slice,bench_rate_uneven_sizes,8.02
fxu_slice,bench_ring_latency_cycles,3
fxu_slice,cell_area_um2,3827.67
fxu_slice,core_area_um2,18553.7
fxu_slice,die_area_um2,18748
fxu_slice,excepted_endpoints,0
fxu_slice,exceptions,1
fxu_slice,hold_slack_ns,0.007256
fxu_slice,period_ns,0.888
fxu_slice,power_mw,46.9646
fxu_slice,setup_slack_ns,0.020546
fxu_slice,synth_cells,22433
fxu_slice,timed_endpoints,18896
fxu_slice,wire_length_um,244870
fxu_top,bench_dense_flits_per_cycle,1
fxu_top,bench_probe_kill_cycles,7
fxu_top,bench_probes_per_cycle,12.85
fxu_top,bench_ring_latency_cycles,3
fxu_top,cell_area_um2,12352.8
fxu_top,core_area_um2,198414
fxu_top,die_area_um2,199033
fxu_top,excepted_endpoints,496
fxu_top,exceptions,10
fxu_top,hold_slack_ns,-0.037048
fxu_top,max_delays_ns,0.888
fxu_top,period_ns,0.888
fxu_top,power_mw,395.791
fxu_top,setup_slack_ns,-0.108233
fxu_top,synth_cells,52565
fxu_top,timed_endpoints,68692
fxu_top,wire_length_um,1.90103e+06
