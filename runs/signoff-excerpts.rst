Sign-off excerpts
=================

These are the result lines of the last whole sign-off of each level, cut to
one line a check; ``build/signoff/NAME`` holds the full reports.

Partition
---------

Partition route run 5 under the locked limits of commit ``39f9b93`` (IR
share 1.2%, outline goal), run with ``--record``:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 43 s
  PASS  size         2 of 2 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 94 s
  PASS  placement    4 of 4 items passed, 160 s
  PASS  bench        15 of 15 items passed, 262 s
  PASS  grid         7 of 7 items passed, 328 s
  PASS  crossings    2 of 2 items passed, 368 s
  PASS  lvs          7 of 7 items passed, 817 s
  PASS  coverage     3 of 3 items passed, 897 s
  PASS  electrical   13 of 13 items passed, 1162 s
  PASS  parasitics   3 of 3 items passed, 1168 s
  PASS  corners      11 of 11 items passed, 1170 s
  PASS  slack        36 of 36 items passed, 1172 s
  PASS  equiv        6 of 6 items passed, 1326 s
  PASS  macros       11 of 11 items passed, 1869 s
  PASS  rtl          7 of 7 items passed, 2660 s
  PASS  exceptions   3 of 3 items passed, 2662 s
  PASS  constrained  19 of 19 items passed, 2663 s
  PASS  clocks       10 of 10 items passed, 2663 s
  PASS  sdc          20 of 20 items passed, 2664 s
  PASS  power        3 of 3 items passed, 2684 s
  PASS  routing      6 of 6 items passed, 3022 s
  PASS  ir           2 of 2 items passed, 3102 s
  PASS  gatesim      24 of 24 items passed, 3196 s
  PASS  drc          3 of 3 items passed, 3383 s
  PASS  mutants      2 of 2 items passed, 3478 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: bench_neighbors_per_kcycle=968.6 bench_frame_neighbors_per_kcycle=927.7 bench_workload_start_ns=52202 bench_workload_end_ns=85296 bench_cycles=91194 bench_small_atoms_neighbors_per_kcycle=970.3 bench_single_record_cycles=300 synth_cells=84423 die_area_um2=43506 core_area_um2=41722 cell_area_um2=15806 wire_length_um=6.0216e+05 power_mw=67.173 period_ns=0.937 setup_slack_ns=0.026129 hold_slack_ns=0.008451 timed_endpoints=78422 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS nnp_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top
---

Engine route run 16, commit ``3d41806``, run with ``--record``:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 32 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 37 s
  PASS  placement    4 of 4 items passed, 61 s
  PASS  bench        16 of 16 items passed, 74 s
  PASS  crossings    5 of 5 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  grid         7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 175 s
  PASS  parasitics   3 of 3 items passed, 288 s
  PASS  electrical   13 of 13 items passed, 289 s
  PASS  slack        36 of 36 items passed, 292 s
  PASS  corners      11 of 11 items passed, 293 s
  PASS  clocks       16 of 16 items passed, 691 s
  PASS  exceptions   3 of 3 items passed, 691 s
  PASS  constrained  19 of 19 items passed, 691 s
  PASS  sdc          21 of 21 items passed, 695 s
  PASS  gatesim      24 of 24 items passed, 713 s
  PASS  macros       15 of 15 items passed, 714 s
  PASS  routing      6 of 6 items passed, 862 s
  PASS  power        4 of 4 items passed, 914 s
  PASS  mutants      2 of 2 items passed, 940 s
  PASS  rtl          7 of 7 items passed, 979 s
  PASS  lvs          7 of 7 items passed, 1050 s
  PASS  ir           2 of 2 items passed, 1137 s
  PASS  drc          3 of 3 items passed, 2378 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: bench_neighbors_per_kcycle=968.6 bench_frame_neighbors_per_kcycle=927.7 bench_workload_start_ns=52202 bench_workload_end_ns=85296 bench_cycles=91194 bench_small_atoms_neighbors_per_kcycle=970.3 bench_single_record_cycles=300 synth_cells=47043 die_area_um2=2.2339e+05 core_area_um2=2.1928e+05 cell_area_um2=9458 wire_length_um=7.1998e+05 power_mw=314.95 period_ns=0.937 setup_slack_ns=0.034526 hold_slack_ns=0.008242 timed_endpoints=50849 exceptions=11 excepted_endpoints=373 max_delays_ns=0.937
  SIGNOFF PASS nnp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's static drop is 1.680% on VDD and 1.651% on VSS against its 1.8%
share, and the partition's 0.913% and 0.718% against 1.2%. The project's
``make ir-total`` adds them to 2.593% and 2.369% against 3%.
