Sign-off excerpts
=================

These are the result lines of the last whole sign-off of each level and
revision, cut to one line a check. ``signoff/`` beside this file holds each
run's whole output, and ``build/signoff/NAME`` the full reports.

Partition
---------

Partition route run 5, rebuilt from the committed files (commit 42bd501):

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 112 s
  PASS  structure    6 of 6 items passed, 116 s
  PASS  bench        15 of 15 items passed, 157 s
  PASS  placement    4 of 4 items passed, 173 s
  PASS  coverage     3 of 3 items passed, 291 s
  PASS  crossings    2 of 2 items passed, 334 s
  PASS  grid         7 of 7 items passed, 362 s
  PASS  equiv        6 of 6 items passed, 449 s
  PASS  mutants      2 of 2 items passed, 572 s
  PASS  lvs          7 of 7 items passed, 910 s
  PASS  electrical   13 of 13 items passed, 1044 s
  PASS  parasitics   3 of 3 items passed, 1051 s
  PASS  slack        36 of 36 items passed, 1060 s
  PASS  corners      11 of 11 items passed, 1060 s
  PASS  macros       11 of 11 items passed, 1361 s
  PASS  gatesim      24 of 24 items passed, 1744 s
  PASS  drc          3 of 3 items passed, 1934 s
  PASS  routing      6 of 6 items passed, 2155 s
  PASS  exceptions   3 of 3 items passed, 2333 s
  PASS  clocks       10 of 10 items passed, 2334 s
  PASS  constrained  19 of 19 items passed, 2334 s
  PASS  sdc          20 of 20 items passed, 2335 s
  PASS  rtl          7 of 7 items passed, 2367 s
  PASS  power        3 of 3 items passed, 2450 s
  PASS  ir           2 of 2 items passed, 2725 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  figures: bench_neighbors_per_kcycle=968.6 bench_frame_neighbors_per_kcycle=927.7 bench_workload_start_ns=52202 bench_workload_end_ns=85296 bench_cycles=91194 bench_small_atoms_neighbors_per_kcycle=970.3 bench_single_record_cycles=300 synth_cells=84423 die_area_um2=43506 core_area_um2=41722 cell_area_um2=15806 wire_length_um=6.0216e+05 power_mw=67.173 period_ns=0.937 setup_slack_ns=0.026129 hold_slack_ns=0.008451 timed_endpoints=78422 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS nnp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

Engine route run 16, rebuilt from the committed files (commit 42bd501):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    7 of 7 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 78 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  bench        16 of 16 items passed, 112 s
  PASS  grid         7 of 7 items passed, 182 s
  PASS  crossings    5 of 5 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 227 s
  PASS  macros       15 of 15 items passed, 333 s
  PASS  electrical   13 of 13 items passed, 580 s
  PASS  parasitics   3 of 3 items passed, 585 s
  PASS  slack        36 of 36 items passed, 593 s
  PASS  corners      11 of 11 items passed, 597 s
  PASS  gatesim      24 of 24 items passed, 1003 s
  PASS  exceptions   3 of 3 items passed, 1472 s
  PASS  constrained  19 of 19 items passed, 1472 s
  PASS  clocks       16 of 16 items passed, 1473 s
  PASS  sdc          21 of 21 items passed, 1474 s
  PASS  mutants      2 of 2 items passed, 1538 s
  PASS  routing      6 of 6 items passed, 1668 s
  PASS  power        4 of 4 items passed, 1764 s
  PASS  rtl          7 of 7 items passed, 1839 s
  PASS  lvs          7 of 7 items passed, 1972 s
  PASS  ir           2 of 2 items passed, 2117 s
  PASS  drc          3 of 3 items passed, 3841 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  figures: bench_neighbors_per_kcycle=968.6 bench_frame_neighbors_per_kcycle=927.7 bench_workload_start_ns=52202 bench_workload_end_ns=85296 bench_cycles=91194 bench_small_atoms_neighbors_per_kcycle=970.3 bench_single_record_cycles=300 synth_cells=47043 die_area_um2=2.2339e+05 core_area_um2=2.1928e+05 cell_area_um2=9458 wire_length_um=7.1998e+05 power_mw=314.95 period_ns=0.937 setup_slack_ns=0.034526 hold_slack_ns=0.008242 timed_endpoints=50849 exceptions=11 excepted_endpoints=373 max_delays_ns=0.937
  SIGNOFF PASS nnp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO 1 partition
---------------

The ECO 1 layout on partition-route 5 (commit f3b5492):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 70 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 138 s
  PASS  structure    6 of 6 items passed, 165 s
  PASS  placement    4 of 4 items passed, 178 s
  PASS  design       14 of 14 items passed, 295 s
  PASS  coverage     3 of 3 items passed, 330 s
  PASS  crossings    2 of 2 items passed, 369 s
  PASS  mutants      2 of 2 items passed, 463 s
  PASS  equiv        6 of 6 items passed, 613 s
  PASS  grid         7 of 7 items passed, 781 s
  PASS  macros       11 of 11 items passed, 803 s
  PASS  frozen       6 of 6 items passed, 855 s
  PASS  lvs          7 of 7 items passed, 1199 s
  PASS  electrical   13 of 13 items passed, 1322 s
  PASS  parasitics   3 of 3 items passed, 1332 s
  PASS  slack        36 of 36 items passed, 1346 s
  PASS  corners      11 of 11 items passed, 1348 s
  PASS  routing      6 of 6 items passed, 2266 s
  PASS  gatesim      24 of 24 items passed, 2297 s
  PASS  drc          3 of 3 items passed, 2521 s
  PASS  power        3 of 3 items passed, 3160 s
  PASS  rtl          7 of 7 items passed, 3227 s
  PASS  exceptions   3 of 3 items passed, 3235 s
  PASS  constrained  19 of 19 items passed, 3237 s
  PASS  clocks       10 of 10 items passed, 3237 s
  PASS  sdc          20 of 20 items passed, 3238 s
  PASS  ir           2 of 2 items passed, 3501 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  figures: bench_neighbors_per_kcycle=970.6 bench_frame_neighbors_per_kcycle=929 bench_workload_start_ns=52202 bench_workload_end_ns=85251 bench_cycles=91146 bench_small_atoms_neighbors_per_kcycle=973.5 bench_single_record_cycles=300 synth_cells=84153 die_area_um2=43506 core_area_um2=41722 cell_area_um2=15813 wire_length_um=6.0315e+05 power_mw=67.189 period_ns=0.937 setup_slack_ns=0.024514 hold_slack_ns=0.008449 timed_endpoints=78426 exceptions=2 excepted_endpoints=0 eco_cells=135
  SIGNOFF PASS nnp_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 2 top
---------

The ECO 2 layout on engine-route 16, with the ECO 1 partition's views and GDS (commit 3fe8118):

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 88 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 126 s
  PASS  bench        16 of 16 items passed, 164 s
  PASS  design       14 of 14 items passed, 242 s
  PASS  placement    4 of 4 items passed, 353 s
  PASS  coverage     3 of 3 items passed, 364 s
  PASS  equiv        6 of 6 items passed, 376 s
  PASS  grid         7 of 7 items passed, 381 s
  PASS  crossings    5 of 5 items passed, 387 s
  PASS  parasitics   3 of 3 items passed, 463 s
  PASS  electrical   13 of 13 items passed, 465 s
  PASS  slack        36 of 36 items passed, 486 s
  PASS  corners      11 of 11 items passed, 490 s
  PASS  frozen       6 of 6 items passed, 621 s
  PASS  macros       15 of 15 items passed, 693 s
  PASS  gatesim      24 of 24 items passed, 780 s
  PASS  routing      6 of 6 items passed, 1411 s
  PASS  exceptions   3 of 3 items passed, 1460 s
  PASS  constrained  19 of 19 items passed, 1461 s
  PASS  clocks       16 of 16 items passed, 1461 s
  PASS  sdc          21 of 21 items passed, 1464 s
  PASS  power        4 of 4 items passed, 1474 s
  PASS  mutants      2 of 2 items passed, 1537 s
  PASS  ir           2 of 2 items passed, 1759 s
  PASS  rtl          7 of 7 items passed, 1937 s
  PASS  lvs          7 of 7 items passed, 1960 s
  PASS  drc          3 of 3 items passed, 3791 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  figures: bench_neighbors_per_kcycle=970.6 bench_frame_neighbors_per_kcycle=929 bench_workload_start_ns=52202 bench_workload_end_ns=85251 bench_cycles=91146 bench_small_atoms_neighbors_per_kcycle=973.5 bench_single_record_cycles=300 synth_cells=47112 die_area_um2=2.2339e+05 core_area_um2=2.1928e+05 cell_area_um2=9486.2 wire_length_um=7.2735e+05 power_mw=315.08 period_ns=0.937 setup_slack_ns=0.020487 hold_slack_ns=0.00824 timed_endpoints=50969 exceptions=11 excepted_endpoints=373 max_delays_ns=0.937 eco_cells=259
  SIGNOFF PASS nnp_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's static drop is 1.680% on VDD and 1.651% on VSS against its 1.8%
share, and the partition's 0.913% and 0.718% against 1.2%, in both
revisions. The project's ``make ir-total`` adds them to 2.593% and 2.369%
against 3%.
