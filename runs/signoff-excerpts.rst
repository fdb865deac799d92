Sign-off excerpts
=================

These are the result lines of the whole sign-off of each level and revision
in the release run (``runs/release.rst``), under ``--release``, cut to one
line a check. The lock line, "not applicable" in a clean checkout without a
locked copy beside it, is left out. ``signoff/`` beside this file holds each
run's whole output, and ``build/signoff/NAME`` the full reports.

Partition
---------

Partition route run 5, rebuilt from the committed files (commit 73f3239):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 64 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 118 s
  PASS  placement    4 of 4 items passed, 130 s
  PASS  bench        15 of 15 items passed, 138 s
  PASS  grid         7 of 7 items passed, 170 s
  PASS  design       14 of 14 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 246 s
  PASS  crossings    2 of 2 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 382 s
  PASS  mutants      2 of 2 items passed, 467 s
  PASS  macros       11 of 11 items passed, 622 s
  PASS  lvs          7 of 7 items passed, 756 s
  PASS  electrical   13 of 13 items passed, 1000 s
  PASS  parasitics   3 of 3 items passed, 1010 s
  PASS  slack        36 of 36 items passed, 1020 s
  PASS  corners      11 of 11 items passed, 1020 s
  PASS  rtl          7 of 7 items passed, 1888 s
  PASS  gatesim      24 of 24 items passed, 2018 s
  PASS  drc          3 of 3 items passed, 2036 s
  PASS  routing      6 of 6 items passed, 2092 s
  PASS  exceptions   3 of 3 items passed, 2378 s
  PASS  constrained  19 of 19 items passed, 2379 s
  PASS  clocks       10 of 10 items passed, 2379 s
  PASS  sdc          20 of 20 items passed, 2379 s
  PASS  power        3 of 3 items passed, 2648 s
  PASS  ir           2 of 2 items passed, 2940 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nnp_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top
---

Engine route run 16, rebuilt from the committed files (commit 73f3239):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 64 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 121 s
  PASS  design       14 of 14 items passed, 146 s
  PASS  crossings    5 of 5 items passed, 186 s
  PASS  placement    4 of 4 items passed, 202 s
  PASS  coverage     3 of 3 items passed, 245 s
  PASS  grid         7 of 7 items passed, 252 s
  PASS  equiv        6 of 6 items passed, 299 s
  PASS  parasitics   3 of 3 items passed, 449 s
  PASS  electrical   13 of 13 items passed, 449 s
  PASS  slack        36 of 36 items passed, 453 s
  PASS  corners      11 of 11 items passed, 454 s
  PASS  macros       15 of 15 items passed, 641 s
  PASS  gatesim      24 of 24 items passed, 653 s
  PASS  exceptions   3 of 3 items passed, 1326 s
  PASS  constrained  19 of 19 items passed, 1327 s
  PASS  clocks       16 of 16 items passed, 1328 s
  PASS  sdc          21 of 21 items passed, 1329 s
  PASS  power        4 of 4 items passed, 1335 s
  PASS  mutants      2 of 2 items passed, 1445 s
  PASS  routing      6 of 6 items passed, 1489 s
  PASS  ir           2 of 2 items passed, 1648 s
  PASS  rtl          7 of 7 items passed, 1824 s
  PASS  lvs          7 of 7 items passed, 1920 s
  PASS  drc          3 of 3 items passed, 3930 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS nnp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

ECO 1 partition
---------------

The ECO 1 layout on partition-route 5 (commit 73f3239):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 99 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 155 s
  PASS  bench        15 of 15 items passed, 172 s
  PASS  design       14 of 14 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  mutants      2 of 2 items passed, 529 s
  PASS  equiv        6 of 6 items passed, 560 s
  PASS  grid         7 of 7 items passed, 582 s
  PASS  placement    4 of 4 items passed, 608 s
  PASS  macros       11 of 11 items passed, 679 s
  PASS  frozen       6 of 6 items passed, 711 s
  PASS  crossings    2 of 2 items passed, 732 s
  PASS  lvs          7 of 7 items passed, 969 s
  PASS  electrical   13 of 13 items passed, 1070 s
  PASS  parasitics   3 of 3 items passed, 1074 s
  PASS  slack        36 of 36 items passed, 1089 s
  PASS  corners      11 of 11 items passed, 1090 s
  PASS  routing      6 of 6 items passed, 1894 s
  PASS  gatesim      24 of 24 items passed, 2154 s
  PASS  drc          3 of 3 items passed, 2418 s
  PASS  power        3 of 3 items passed, 2780 s
  PASS  rtl          7 of 7 items passed, 2862 s
  PASS  exceptions   3 of 3 items passed, 3022 s
  PASS  constrained  19 of 19 items passed, 3023 s
  PASS  clocks       10 of 10 items passed, 3023 s
  PASS  sdc          20 of 20 items passed, 3024 s
  PASS  ir           2 of 2 items passed, 3046 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS nnp_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

ECO 2 top
---------

The ECO 2 layout on engine-route 16, with the ECO 1 partition's views and GDS (commit 73f3239):

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 82 s
  PASS  placement    4 of 4 items passed, 159 s
  PASS  bench        16 of 16 items passed, 166 s
  PASS  crossings    5 of 5 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 307 s
  PASS  design       14 of 14 items passed, 314 s
  PASS  grid         7 of 7 items passed, 326 s
  PASS  parasitics   3 of 3 items passed, 394 s
  PASS  electrical   13 of 13 items passed, 396 s
  PASS  slack        36 of 36 items passed, 411 s
  PASS  corners      11 of 11 items passed, 417 s
  PASS  coverage     3 of 3 items passed, 450 s
  PASS  frozen       6 of 6 items passed, 466 s
  PASS  macros       15 of 15 items passed, 670 s
  PASS  gatesim      24 of 24 items passed, 864 s
  PASS  exceptions   3 of 3 items passed, 1271 s
  PASS  constrained  19 of 19 items passed, 1273 s
  PASS  clocks       16 of 16 items passed, 1273 s
  PASS  sdc          21 of 21 items passed, 1275 s
  PASS  routing      6 of 6 items passed, 1299 s
  PASS  mutants      2 of 2 items passed, 1338 s
  PASS  power        4 of 4 items passed, 1563 s
  PASS  rtl          7 of 7 items passed, 1777 s
  PASS  lvs          7 of 7 items passed, 1800 s
  PASS  ir           2 of 2 items passed, 1921 s
  PASS  drc          3 of 3 items passed, 3449 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS nnp_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's static drop is 1.680% on VDD and 1.651% on VSS against its 1.8%
share, and the partition's 0.913% and 0.718% against 1.2%, in both
revisions. The project's ``make ir-total`` adds them to 2.593% and 2.369%
against 3%.
