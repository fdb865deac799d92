Release run
===========

ECO layouts again: whole sign-offs at 6fa442d and 1e4fadf
--------------------------------------------------------

The ECO 2 top of 9a595c1 failed one slew limit (below). The cause was a
gate without loads that the cone extraction had copied, and then a long
wire of the new logic (``eco.rst``, "Unloaded gates and long wires").
Commit 6fa442d mends the extraction, which changes both ECO layouts, and
commit 1e4fadf splits the new logic's long wires in the ECO 2 stage. The
base layouts did not change. Both ECO layouts were built again and had a
whole sign-off each, one at a time, in the working build folder on
2026-12-23. This is not a release run. Times are UTC.

========  ==============================================================
Start     Step
========  ==============================================================
12:48     ECO 1 and ECO 2 built again with the extraction of 6fa442d
13:10     ``nnp_partition_eco`` sign-off with ``--record``
13:38     sign-off's slack and electrical groups alone on the ECO 2 top
          (its own output folder): failed, slew 0.334 ns at
          ``eco2_g117/B2`` and ``B3``
14:05     ECO 2 built again with the stage of 1e4fadf; the same two
          groups passed at 14:25
14:26     ``nnp_engine_eco`` sign-off with ``--record``
14:47     CI on a clean clone of 807d24a, passed at 15:50
16:07     ECO own checks of the layouts and on the sign-offs, ended 17:06
========  ==============================================================

===================  =======================================  =======  =====  ======  ========
Layout               Verdict                                  Setup    Hold   Power   Cells
                                                              (ps)     (ps)   (mW)    changed
===================  =======================================  =======  =====  ======  ========
nnp_partition_eco    SIGNOFF PASS with ``--record``, 29       +11.7    +8.6   67.37   89
                     passed
nnp_engine_eco       SIGNOFF PASS with ``--record``, 30       +15.2    +9.0   315.69  193
                     passed
===================  =======================================  =======  =====  ======  ========

Both ran with ``--record``, since their layouts changed; the partition's
"record" item is then not applicable, so it counts 29 passed where its
earlier run under ``--release`` counted 30. The base layouts' runs below
stand. The result lines are in ``signoff-1.1/``.

Every own check of the ECO revision's layouts and sign-offs passed:
``eco-patch-loads`` (the case's eight unloaded gates named, both patches
load every gate), scan shift through all 4 and 17 chains (the chains'
lengths and inversions equal those of 9a595c1), SLVT 0.0%, flat timing
(setup/hold) func SS +11.7/+21.2 ps, func FF +213.5/+8.6, shift SS
+433.5/+24.9, shift FF +645.4/+9.0, and IR drop over the levels 2.357% on
VDD and 2.174% on VSS. The ECO revision's RTL checks were not run again,
since its RTL and benches did not change.

Drain-start mend: whole sign-offs at 9a595c1
--------------------------------------------

The drain-start mend (commit 6f947da) changes the top's RTL, so the layouts
were built again and each had a whole sign-off of its own, one at a time, in
the working build folder (a link to a folder under ``/var/cache``) on
2026-12-23. This is not a release run: no ``make signoff`` ran from an empty
build folder on these layouts. Times are UTC.

========  ==============================================================
Start     Step
========  ==============================================================
06:20     partition and ECO 1 built at a6c5ffe, then the partition's
          sign-off under ``--release`` (SIGNOFF PASS, 29 passed), which
          the rebuild below superseded
07:14     commit 835cdc3 (case and run ``drain_edge``, the mend, the
          crossbar bench, documents): base layouts built again. The
          partition came out with the same DEF, netlist, LEF and Liberty
          views; its GDS carries the build time in its header, so the
          earlier run had not judged it
07:23     ``nnp_partition`` sign-off under ``--release``; ECO layouts
          beside it
08:11     ``nnp_engine`` sign-off with ``--record`` started
08:15     CI on a clean clone of 835cdc3 failed the top's floorplan check
          (a register 25.3 um from a spare cluster, ``spares.rst``). The
          engine run was stopped at 08:22 and its results discarded
08:23     ``nnp_partition_eco`` sign-off under ``--release`` (its layout
          is untouched by what follows)
08:25     commit 9a595c1 (eighth row of spare clusters in the corner
          region): base top built again, then ECO 2 on it
08:55     CI on a clean clone of 9a595c1, passed at 09:20
09:08     ``nnp_engine`` sign-off with ``--record``, base own checks of
          the layouts beside it
10:11     ``nnp_engine_eco`` sign-off with ``--record``, base own checks
          on the sign-off beside it
11:14     ECO own checks on the sign-off, ended 11:28
========  ==============================================================

===================  =======================================  =======  =====  ======  ========
Layout               Verdict                                  Setup    Hold   Power   Cells
                                                              (ps)     (ps)   (mW)    changed
===================  =======================================  =======  =====  ======  ========
nnp_partition        SIGNOFF PASS under ``--release``, 29     +35.0    +8.6   67.36
                     passed
nnp_engine           SIGNOFF PASS with ``--record``, 29       +31.2    +9.0   315.61
                     passed
nnp_partition_eco    SIGNOFF PASS under ``--release``, 30     +14.8    +8.6   67.37   91
                     passed
nnp_engine_eco       SIGNOFF FAIL with ``--record``, 29       +13.6    +9.0   315.70  190
                     passed, failed: electrical
===================  =======================================  =======  =====  ======  ========

"Cells changed" counts the cells that the ECO added or moved. The tops ran
with ``--record`` because their layouts changed: against the old record the
base top's setup slack (+31.2 against +10.2 ps) and cell area (9,540.7
against 9,896.7 um2) lie outside the 2% band. The runs' result lines are in
``signoff-1.1/``.

The own checks ran beside the sign-offs. In the base revision every one
passed, ``budget-fault-latency: FAIL`` being the fault run, which must fail.
Flat timing across the levels (setup/hold): func SS +35.0/+21.0 ps, func FF
+214.5/+8.6, shift SS +433.1/+24.5, shift FF +645.1/+9.0. The IR drop summed
over the levels is 2.352% on VDD and 2.173% on VSS. In the ECO revision every own check passed as well (the fault runs
``budget-fault-latency``, ``xbar-fault-ports`` and ``xbar-fault-stuck`` fail
as they must): flat timing func SS +13.5/+20.9 ps, func FF +215.9/+8.6, shift
SS +433.5/+24.8, shift FF +645.4/+9.0, and IR drop 2.358% on VDD and 2.173%
on VSS.

The ECO 2 top fails the sign-off's electrical check on one pin::

  FAIL  electrical   11 of 13 items passed, 345 s
          fail slew/func/SS: 1 pins over; worst eco2_g119/C 0.34 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst eco2_g119/C 0.34 ns (at most 0.32)

``eco2_g119`` is an ``OA211x2`` that the ECO 2 stage added, and it drove
nothing; the section above gives the cause and the runs that followed.
The failing run still wrote its figures to ``runs/signoff.csv``, as
``--record`` does, so the record holds this layout's figures.
Release 1.1: after the run on ef43cfa
-------------------------------------

Work after the release run below, in the working build folder (a link to a
folder under ``/var/cache``), from 2026-12-22 18:04 UTC:

- Both tops were built again, ef43cfa's (seven grid rows in the corner
  region) and b411d33's (six rows), with ``make signoff-inputs`` and the
  ECO stages, to compare where the ECO 2 stage put its new cells. The
  builds repeated the release run's flow figures (top +11.5 ps at route,
  ECO 2 routed -1,411.0 and repaired -149.8 ps, 457 cells). The causes and
  the stage's fix (commit 28eb5c5) are in ``eco.rst``, "ECO 2 on the
  seven-row top". With it the stage repairs to +1.7 ps (flow, SS), hold
  +8.8 ps, with 262 cells added or moved; ECO 1 gave the same figures as
  before.
- CI passes at 28eb5c5 (``.ci/run`` on a clean clone, empty home folder,
  ``THREADS=4``, exit 0; no register over 22.6 um from a cluster).
- Whole sign-offs, one at a time, of the layouts of 28eb5c5 (the base
  layouts equal ef43cfa's):

  ==================  =========================================  =======  =====  ======
  Layout              Verdict                                    Setup    Hold   Power
                                                                 (ps)     (ps)   (mW)
  ==================  =========================================  =======  =====  ======
  nnp_partition       SIGNOFF PASS under ``--release``,          +35.0    +8.6   67.36
                      29 passed
  nnp_engine          SIGNOFF PASS with ``--record``, 29         +10.2    +9.8   315.70
                      passed; its figures are now the record
  nnp_partition_eco   SIGNOFF PASS under ``--release``,          +14.8    +8.6   67.37
                      30 passed (91 cells added or moved)
  nnp_engine_eco      SIGNOFF PASS with ``--record``, 30 passed  +10.3    +8.6   315.80
                      (262 cells added or moved); its figures
                      are now the record
  ==================  =========================================  =======  =====  ======

  The ECO own checks (flat timing across the ECO levels among them) were
  not run on these sign-offs; the release run runs them. Release 1.1 still
  needs its release run (``make THREADS=8 signoff`` on a clean checkout).

  A first ``--record`` run of nnp_engine, started before the partition had
  a run of its own in the build folder, failed the levels check ("no run of
  its own has judged this GDS") and wrote a power of 46.25 mW, the top's
  own cells without the partitions. Its figures were discarded and the run
  repeated after the partition's. ``signoff-1.1/nnp_engine.txt`` holds the
  passing run.

Release 1.1 attempt: commit ef43cfa
-----------------------------------

``make THREADS=8 signoff`` on a clean checkout of commit ef43cfa, with an
empty HOME and an empty build folder under ``/var/cache``, in one
invocation, from 2026-12-22 11:22:27 to 15:43:06 UTC. make exited 2 with
``signoff: failed: ECO layouts nnp_engine nnp_engine_eco own-checks-eco``.
**Release 1.1 is therefore not released**; release 1.0.1 stays the last
release. The verdict lines and every failed item are in
``signoff-1.1/release-ef43cfa.txt``.

===================  ============================  =======  =====  ======  ========
Layout               Verdict under ``--release``   Setup    Hold   Power   Cells
                                                   (ps)     (ps)   (mW)    changed
===================  ============================  =======  =====  ======  ========
nnp_partition        SIGNOFF PASS, 28 passed       +35.0    +8.6   67.36
nnp_engine           SIGNOFF FAIL: record          +10.2    +9.8   315.70
nnp_partition_eco    SIGNOFF PASS, 29 passed       +14.8    +8.6   67.37   91
nnp_engine_eco       SIGNOFF FAIL: slack, goals,   -150.5   +8.2   315.82  457
                     record
===================  ============================  =======  =====  ======  ========

"Cells changed" counts the cells that the ECO added or moved.

- ``nnp_engine`` fails only the record check: its wire length, 724,918 um,
  lies 2.3% under the recorded 741,820 um, against a 2% band. The recorded
  figure is that of the top with six grid rows in the corner region; this
  commit's seven rows changed the layout, and its figures were not recorded
  again before the run.
- ``nnp_engine_eco`` misses setup by 150.5 ps at SS (four endpoints of the
  widened energy add, ``u_fit.pick_energy[4]`` to ``u_fit.energy_value[18]``)
  and adds or moves 457 cells against at most 400. The ECO 2 stage on this
  top started at +10.7 ps, routed at -1,411.0 ps and repaired only to
  -149.8 ps, against -302.1 and +5.9 ps on the six-row top. Its log places
  5 of the 29 new registers beside their data logic across a block. Why the
  seventh row moved the change's cells that far was not found in this run.
- The ECO own checks fail flat timing in func SS for the same path. The base
  own checks passed; ``budget-fault-latency: FAIL`` is the fault run, which
  must fail.
- The global route of this top reads 2,287 gcell edges over the adjusted
  capacity by 2,514 tracks, all with free tracks (``GRT-9010``).

The same commit passes CI (``.ci/run`` on a clean clone, empty HOME,
``THREADS=4``, exit 0): the floorplan check of CI's top finds no register
over 22.6 um from a spare cluster (33 general and 9 targeted clusters,
1,090 cells, 1.98% of the top's placed cells).

Release 1.0.1 still rebuilds
----------------------------

``make THREADS=4 signoff-inputs signoff-eco-inputs`` on a clean checkout of
commit 73f3239, empty HOME and build folder, 2026-12-22 14:32 to 15:26 UTC,
exited 0. Its flow figures equal those of release 1.0.1's run below: the
partition routes at +23.3 ps and the top at +24.9 ps, the ECO 2 stage routes
at -313.2 ps and repairs to +10.3 ps, and ECO 2 adds or moves 259 cells. The
sign-offs were not run again on this rebuild.

Release 1.0.1
-------------

Release 1.0.1 rests on one run of ``make THREADS=8 signoff`` on a clean
checkout of commit 73f3239, with an empty HOME and an empty build folder (a
link to a new folder under ``/var/cache``), in one invocation. It rebuilt
every layout of both revisions from the committed files, signed off each of
the four layouts under the release bars (``--release``), ran the project's
own checks on both revisions and wrote the views of both.

Phases
~~~~~~

The target writes each phase's start to ``build/signoff.log``. The sign-offs
ran one at a time, and the other work of each phase ran beside them.

===================  =====================================================
Start (UTC)          Phase
===================  =====================================================
2026-12-21 22:12:09  base layouts and partition views
2026-12-21 22:29:38  nnp_partition sign-off / ECO layouts and base own checks
2026-12-21 23:18:57  nnp_engine sign-off / views and ECO own checks
2026-12-22 00:24:39  nnp_partition_eco sign-off / base own checks on the sign-off
2026-12-22 01:18:24  nnp_engine_eco sign-off
2026-12-22 02:16:08  ECO own checks on the sign-off
2026-12-22 02:57:22  end, make exited 0 (4 h 45 min 13 s in all)
===================  =====================================================

Each sign-off ended within a few seconds of the next phase's start, except
the ECO partition's, which ended at 01:15:29 while the last of the base
flat-timing runs (about 10 to 20 minutes each beside it) went on to 01:18:23.

Verdicts
~~~~~~~~

::

  SIGNOFF PASS nnp_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nnp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS nnp_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS nnp_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads "not applicable" because a clean checkout has no locked
copy of the limits beside it, as in CI. Each run's result lines are in
``signoff/`` beside this file.

============================  =========  =========  =========  ==========  =====================
Layout                        Setup      Hold       Worst      Power       Cells added or moved
                              (ps)       (ps)       slew (ns)  (mW)
============================  =========  =========  =========  ==========  =====================
nnp_partition                 +26.1      +8.5       0.261      67.17
nnp_engine                    +34.5      +8.2       0.284      314.95
nnp_partition_eco             +24.5      +8.4       0.261      67.19       135 (at most 250)
nnp_engine_eco                +20.5      +8.2       0.308      315.08      259 (at most 400)
============================  =========  =========  =========  ==========  =====================

The rebuilt layouts equal those of release 1.0 in every figure above. The
flow's own reports of the rebuild also match: the partition and top route at
+23.3 and +24.9 ps in the flow, and the ECO 2 stage routes at -313.2 ps and
repairs to +10.3 ps.

Own checks
~~~~~~~~~~

The target's summary counts each pass line once per revision, and every
own check passed in both revisions. Its last line::

  signoff: every level of both revisions passed

==================================  ================================================  ================================================
Check                               Base revision                                     ECO revision
==================================  ================================================  ================================================
``xcheck``                          partition and top, 3 seeds each, PASS             same
``bench-banks``                     crossbar bench, ``bank0``, ``edge``,              same, loser of each conflict won the next
                                    ``conflict``, ``lanes_apart``, ``workload`` PASS
``bench-control``                   ``ctrl_drain``, ``drain_open`` PASS               same
``bench-wrap``                      ``energy_wrap`` PASS                              same
``bench-budget``, fault run         ``latency``, ``workload``, ``edge`` PASS, fault   same
                                    caught
``scan``                            4 chains a partition, 17 at the top, PASS         same
``layout-figures``                  SLVT within 25% at every level                    same
``flat-timing`` (setup/hold, ps)    func SS +34.2/+24.1, func FF +222.5/+8.2,         func SS +20.5/+24.3, func FF +221.0/+8.2,
                                    shift SS +390.4/+24.1, shift FF +656.9/+8.2       shift SS +390.4/+24.3, shift FF +656.9/+8.2
``ir-total``                        VDD 2.593%, VSS 2.369% (at most 3%)               same
==================================  ================================================  ================================================

``budget-fault-latency: FAIL`` in the summary is the fault run of
``bench-budget-fault``, which must fail: the target passed because the
monitor caught the four extra ingress stages.

Not run or not judged
~~~~~~~~~~~~~~~~~~~~~

The run did not write the layout pictures (``make pictures`` is not part of
``make signoff``). Only seed 1 of the own checks' random benches ran, and
three seeds of the four-state reset check.
