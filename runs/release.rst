Release run
===========

Release 1.0.1 rests on one run of ``make THREADS=8 signoff`` on a clean
checkout of commit 73f3239, with an empty HOME and an empty build folder (a
link to a new folder under ``/var/cache``), in one invocation. It rebuilt
every layout of both revisions from the committed files, signed off each of
the four layouts under the release bars (``--release``), ran the project's
own checks on both revisions and wrote the views of both.

Phases
------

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
--------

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
----------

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
---------------------

The run did not write the layout pictures (``make pictures`` is not part of
``make signoff``). Only seed 1 of the own checks' random benches ran, and
three seeds of the four-state reset check.
