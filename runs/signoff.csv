name,figure,value
nnp_engine,bench_cycles,91194
nnp_engine,bench_frame_neighbors_per_kcycle,927.7
nnp_engine,bench_neighbors_per_kcycle,968.6
nnp_engine,bench_single_record_cycles,300
nnp_engine,bench_small_atoms_neighbors_per_kcycle,970.3
nnp_engine,bench_workload_end_ns,85296.3
nnp_engine,bench_workload_start_ns,52202.4
nnp_engine,cell_area_um2,9540.69
nnp_engine,core_area_um2,219283
nnp_engine,die_area_um2,223389
nnp_engine,excepted_endpoints,373
nnp_engine,exceptions,11
nnp_engine,hold_slack_ns,0.008977
nnp_engine,max_delays_ns,0.937
nnp_engine,period_ns,0.937
nnp_engine,power_mw,315.607
nnp_engine,setup_slack_ns,0.031248
nnp_engine,synth_cells,46478
nnp_engine,timed_endpoints,50853
nnp_engine,wire_length_um,724683
nnp_engine_eco,bench_cycles,91146
nnp_engine_eco,bench_frame_neighbors_per_kcycle,929
nnp_engine_eco,bench_neighbors_per_kcycle,970.6
nnp_engine_eco,bench_single_record_cycles,300
nnp_engine_eco,bench_small_atoms_neighbors_per_kcycle,973.5
nnp_engine_eco,bench_workload_end_ns,85251.3
nnp_engine_eco,bench_workload_start_ns,52202.4
nnp_engine_eco,cell_area_um2,9565.63
nnp_engine_eco,core_area_um2,219283
nnp_engine_eco,die_area_um2,223389
nnp_engine_eco,eco_cells,193
nnp_engine_eco,excepted_endpoints,373
nnp_engine_eco,exceptions,11
nnp_engine_eco,hold_slack_ns,0.008973
nnp_engine_eco,max_delays_ns,0.937
nnp_engine_eco,period_ns,0.937
nnp_engine_eco,power_mw,315.694
nnp_engine_eco,setup_slack_ns,0.015173
nnp_engine_eco,synth_cells,47375
nnp_engine_eco,timed_endpoints,50973
nnp_engine_eco,wire_length_um,729851
nnp_partition,bench_cycles,91194
nnp_partition,bench_frame_neighbors_per_kcycle,927.7
nnp_partition,bench_neighbors_per_kcycle,968.6
nnp_partition,bench_single_record_cycles,300
nnp_partition,bench_small_atoms_neighbors_per_kcycle,970.3
nnp_partition,bench_workload_end_ns,85296.3
nnp_partition,bench_workload_start_ns,52202.4
nnp_partition,cell_area_um2,15792
nnp_partition,core_area_um2,41721.7
nnp_partition,die_area_um2,43505.8
nnp_partition,excepted_endpoints,0
nnp_partition,exceptions,2
nnp_partition,hold_slack_ns,0.008634
nnp_partition,period_ns,0.937
nnp_partition,power_mw,67.3623
nnp_partition,setup_slack_ns,0.035015
nnp_partition,synth_cells,84423
nnp_partition,timed_endpoints,78422
nnp_partition,wire_length_um,590622
nnp_partition_eco,bench_cycles,91146
nnp_partition_eco,bench_frame_neighbors_per_kcycle,929
nnp_partition_eco,bench_neighbors_per_kcycle,970.6
nnp_partition_eco,bench_single_record_cycles,300
nnp_partition_eco,bench_small_atoms_neighbors_per_kcycle,973.5
nnp_partition_eco,bench_workload_end_ns,85251.3
nnp_partition_eco,bench_workload_start_ns,52202.4
nnp_partition_eco,cell_area_um2,15794.2
nnp_partition_eco,core_area_um2,41721.7
nnp_partition_eco,die_area_um2,43505.8
nnp_partition_eco,eco_cells,89
nnp_partition_eco,excepted_endpoints,0
nnp_partition_eco,exceptions,2
nnp_partition_eco,hold_slack_ns,0.008634
nnp_partition_eco,period_ns,0.937
nnp_partition_eco,power_mw,67.3683
nnp_partition_eco,setup_slack_ns,0.011657
nnp_partition_eco,synth_cells,84153
nnp_partition_eco,timed_endpoints,78426
nnp_partition_eco,wire_length_um,591184
