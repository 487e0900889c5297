name,figure,value
dtu_setup,bench_boundary_fraction,0.1
dtu_setup,bench_cycles,9441
dtu_setup,bench_idle_end_ns,5473.6
dtu_setup,bench_idle_start_ns,3653.7
dtu_setup,bench_planes_accepted_per_cycle,0.9697
dtu_setup,bench_planes_per_cycle,0.4231
dtu_setup,bench_quads_per_cycle,3.5392
dtu_setup,bench_slice0_bank0_ops_per_cycle,0.9175
dtu_setup,bench_slice0_bank1_ops_per_cycle,0.9406
dtu_setup,bench_slice0_quads_per_cycle,0.8848
dtu_setup,bench_slice1_bank0_ops_per_cycle,0.9249
dtu_setup,bench_slice1_bank1_ops_per_cycle,0.9332
dtu_setup,bench_slice1_quads_per_cycle,0.8848
dtu_setup,bench_slice2_bank0_ops_per_cycle,0.9161
dtu_setup,bench_slice2_bank1_ops_per_cycle,0.9419
dtu_setup,bench_slice2_quads_per_cycle,0.8848
dtu_setup,bench_slice3_bank0_ops_per_cycle,0.9235
dtu_setup,bench_slice3_bank1_ops_per_cycle,0.9346
dtu_setup,bench_slice3_quads_per_cycle,0.8848
dtu_setup,bench_unloaded_latency_max,15
dtu_setup,bench_unloaded_latency_max_boundary,15
dtu_setup,bench_unloaded_latency_slice0,15
dtu_setup,bench_unloaded_latency_slice0_boundary,15
dtu_setup,bench_unloaded_latency_slice0_plain,14
dtu_setup,bench_unloaded_latency_slice1,14
dtu_setup,bench_unloaded_latency_slice1_boundary,14
dtu_setup,bench_unloaded_latency_slice1_plain,13
dtu_setup,bench_unloaded_latency_slice2,14
dtu_setup,bench_unloaded_latency_slice2_boundary,14
dtu_setup,bench_unloaded_latency_slice2_plain,13
dtu_setup,bench_unloaded_latency_slice3,15
dtu_setup,bench_unloaded_latency_slice3_boundary,15
dtu_setup,bench_unloaded_latency_slice3_plain,14
dtu_setup,bench_workload_end_ns,6485.1
dtu_setup,bench_workload_start_ns,2614
dtu_setup,cell_area_um2,2405.18
dtu_setup,core_area_um2,4938.07
dtu_setup,die_area_um2,4996.86
dtu_setup,excepted_endpoints,0
dtu_setup,exceptions,3
dtu_setup,hold_slack_ns,0.009215
dtu_setup,period_ns,0.909
dtu_setup,power_mw,6.57653
dtu_setup,setup_slack_ns,0.010542
dtu_setup,synth_cells,14507
dtu_setup,timed_endpoints,11676
dtu_setup,wire_length_um,89604.3
dtu_slice,bench_boundary_fraction,0.1
dtu_slice,bench_cycles,9441
dtu_slice,bench_idle_end_ns,5473.6
dtu_slice,bench_idle_start_ns,3653.7
dtu_slice,bench_planes_accepted_per_cycle,0.9697
dtu_slice,bench_planes_per_cycle,0.4231
dtu_slice,bench_quads_per_cycle,3.5392
dtu_slice,bench_slice0_bank0_ops_per_cycle,0.9175
dtu_slice,bench_slice0_bank1_ops_per_cycle,0.9406
dtu_slice,bench_slice0_quads_per_cycle,0.8848
dtu_slice,bench_slice1_bank0_ops_per_cycle,0.9249
dtu_slice,bench_slice1_bank1_ops_per_cycle,0.9332
dtu_slice,bench_slice1_quads_per_cycle,0.8848
dtu_slice,bench_slice2_bank0_ops_per_cycle,0.9161
dtu_slice,bench_slice2_bank1_ops_per_cycle,0.9419
dtu_slice,bench_slice2_quads_per_cycle,0.8848
dtu_slice,bench_slice3_bank0_ops_per_cycle,0.9235
dtu_slice,bench_slice3_bank1_ops_per_cycle,0.9346
dtu_slice,bench_slice3_quads_per_cycle,0.8848
dtu_slice,bench_unloaded_latency_max,15
dtu_slice,bench_unloaded_latency_max_boundary,15
dtu_slice,bench_unloaded_latency_slice0,15
dtu_slice,bench_unloaded_latency_slice0_boundary,15
dtu_slice,bench_unloaded_latency_slice0_plain,14
dtu_slice,bench_unloaded_latency_slice1,14
dtu_slice,bench_unloaded_latency_slice1_boundary,14
dtu_slice,bench_unloaded_latency_slice1_plain,13
dtu_slice,bench_unloaded_latency_slice2,14
dtu_slice,bench_unloaded_latency_slice2_boundary,14
dtu_slice,bench_unloaded_latency_slice2_plain,13
dtu_slice,bench_unloaded_latency_slice3,15
dtu_slice,bench_unloaded_latency_slice3_boundary,15
dtu_slice,bench_unloaded_latency_slice3_plain,14
dtu_slice,bench_workload_end_ns,6485.1
dtu_slice,bench_workload_start_ns,2614
dtu_slice,cell_area_um2,6002.75
dtu_slice,core_area_um2,14062.1
dtu_slice,die_area_um2,14190
dtu_slice,excepted_endpoints,0
dtu_slice,exceptions,3
dtu_slice,hold_slack_ns,0.009894
dtu_slice,period_ns,0.909
dtu_slice,power_mw,30.3949
dtu_slice,setup_slack_ns,0.011493
dtu_slice,synth_cells,40012
dtu_slice,timed_endpoints,32628
dtu_slice,wire_length_um,251506
dtu_top,bench_boundary_fraction,0.1
dtu_top,bench_cycles,9441
dtu_top,bench_idle_end_ns,5473.6
dtu_top,bench_idle_start_ns,3653.7
dtu_top,bench_planes_accepted_per_cycle,0.9697
dtu_top,bench_planes_per_cycle,0.4231
dtu_top,bench_quads_per_cycle,3.5392
dtu_top,bench_slice0_bank0_ops_per_cycle,0.9175
dtu_top,bench_slice0_bank1_ops_per_cycle,0.9406
dtu_top,bench_slice0_quads_per_cycle,0.8848
dtu_top,bench_slice1_bank0_ops_per_cycle,0.9249
dtu_top,bench_slice1_bank1_ops_per_cycle,0.9332
dtu_top,bench_slice1_quads_per_cycle,0.8848
dtu_top,bench_slice2_bank0_ops_per_cycle,0.9161
dtu_top,bench_slice2_bank1_ops_per_cycle,0.9419
dtu_top,bench_slice2_quads_per_cycle,0.8848
dtu_top,bench_slice3_bank0_ops_per_cycle,0.9235
dtu_top,bench_slice3_bank1_ops_per_cycle,0.9346
dtu_top,bench_slice3_quads_per_cycle,0.8848
dtu_top,bench_unloaded_latency_max,15
dtu_top,bench_unloaded_latency_max_boundary,15
dtu_top,bench_unloaded_latency_slice0,15
dtu_top,bench_unloaded_latency_slice0_boundary,15
dtu_top,bench_unloaded_latency_slice0_plain,14
dtu_top,bench_unloaded_latency_slice1,14
dtu_top,bench_unloaded_latency_slice1_boundary,14
dtu_top,bench_unloaded_latency_slice1_plain,13
dtu_top,bench_unloaded_latency_slice2,14
dtu_top,bench_unloaded_latency_slice2_boundary,14
dtu_top,bench_unloaded_latency_slice2_plain,13
dtu_top,bench_unloaded_latency_slice3,15
dtu_top,bench_unloaded_latency_slice3_boundary,15
dtu_top,bench_unloaded_latency_slice3_plain,14
dtu_top,bench_workload_end_ns,6485.1
dtu_top,bench_workload_start_ns,2614
dtu_top,cell_area_um2,5930.55
dtu_top,core_area_um2,125874
dtu_top,die_area_um2,127548
dtu_top,excepted_endpoints,3848
dtu_top,exceptions,15
dtu_top,hold_slack_ns,0.009782
dtu_top,max_delays_ns,0.9
dtu_top,period_ns,0.909
dtu_top,power_mw,144.573
dtu_top,setup_slack_ns,0.025134
dtu_top,synth_cells,37353
dtu_top,timed_endpoints,34211
dtu_top,wire_length_um,509125
