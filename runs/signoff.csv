name,figure,value
nnp_engine,bench_cycles,91194
nnp_engine,bench_frame_neighbors_per_kcycle,927.7
nnp_engine,bench_neighbors_per_kcycle,968.6
nnp_engine,bench_single_record_cycles,300
nnp_engine,bench_small_atoms_neighbors_per_kcycle,970.3
nnp_engine,bench_workload_end_ns,85296.3
nnp_engine,bench_workload_start_ns,52202.4
nnp_engine,cell_area_um2,9458
nnp_engine,core_area_um2,219283
nnp_engine,die_area_um2,223389
nnp_engine,excepted_endpoints,373
nnp_engine,exceptions,11
nnp_engine,hold_slack_ns,0.008242
nnp_engine,max_delays_ns,0.937
nnp_engine,period_ns,0.937
nnp_engine,power_mw,314.95
nnp_engine,setup_slack_ns,0.034526
nnp_engine,synth_cells,47043
nnp_engine,timed_endpoints,50849
nnp_engine,wire_length_um,719982
nnp_partition,bench_cycles,91194
nnp_partition,bench_frame_neighbors_per_kcycle,927.7
nnp_partition,bench_neighbors_per_kcycle,968.6
nnp_partition,bench_single_record_cycles,300
nnp_partition,bench_small_atoms_neighbors_per_kcycle,970.3
nnp_partition,bench_workload_end_ns,85296.3
nnp_partition,bench_workload_start_ns,52202.4
nnp_partition,cell_area_um2,15806
nnp_partition,core_area_um2,41721.7
nnp_partition,die_area_um2,43505.8
nnp_partition,excepted_endpoints,0
nnp_partition,exceptions,2
nnp_partition,hold_slack_ns,0.008451
nnp_partition,period_ns,0.937
nnp_partition,power_mw,67.1731
nnp_partition,setup_slack_ns,0.026129
nnp_partition,synth_cells,84423
nnp_partition,timed_endpoints,78422
nnp_partition,wire_length_um,602156
