name,figure,value
fxu_slice,bench_probe_kill_cycles,7
fxu_slice,bench_ring_latency_cycles,3
fxu_slice,cell_area_um2,3864.98
fxu_slice,core_area_um2,18553.7
fxu_slice,die_area_um2,18748
fxu_slice,excepted_endpoints,0
fxu_slice,exceptions,1
fxu_slice,hold_slack_ns,0.000367
fxu_slice,period_ns,0.888
fxu_slice,setup_slack_ns,0.010204
fxu_slice,synth_cells,22863
fxu_slice,timed_endpoints,19244
fxu_slice,wire_length_um,238814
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
