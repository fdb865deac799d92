Table-bank conflicts in the engine bench
========================================

The bank monitor (``make bench-banks``) watches each partition's crossbar
inside the engine testbench. It counts the conflicts and which lane won each,
checks the grant and the winning address against the revision's priority, and
checks that a loser holds its request. In the ECO revision it also checks that
the loser of each conflict wins the next one. It prints the port rate of the
records accepted in the run.

Cause of the old miss
---------------------

The old ``conflict`` case put every neighbor in one segment. The head issues
one neighbor a cycle, so lane 1 started one cycle behind lane 0 and both
walked the banks in the same order one bank apart. No conflict ever happened
in any partition, and the run failed its own "no conflict" check in both
revisions.

Fix
---

Each lane walks the banks one channel a cycle, and a conflict stalls the loser
for one cycle, after which the lanes stay one bank apart until one of them
starts a new neighbor. The new ``conflict`` case gives each neighbor a segment
whose first bank is the bank that the other lane asks for in that neighbor's
first cycle, so the lanes meet at every start. Where the other lane stands
depends on which lane lost the last conflict, so the case generator runs a
cycle model of the two lanes with the revision's arbiter. The base revision
runs ``conflict`` (lane 0 first), and the ECO revision's bench takes the same
run from ``conflict_alternating`` (the loser of the last conflict first). The
old stimulus stays in as ``lanes_apart``, run only under the bank monitor
since the sign-off bench takes at most twelve runs, where the monitor expects no
conflict at all. A ``conflict`` run fails below 500 conflicts in any
partition.

Results
-------

Runs of ``make bench-banks`` on the working tree that became the commit of
this record, seed 1, both revisions.

================  ==========  ===============================  ==================  =============
Run               Revision    Conflicts per partition          Lane 0 / lane 1     Port rate
                                                               wins                (per kcycle)
================  ==========  ===============================  ==================  =============
``conflict``      base        720, 720, 720, 720               720 / 0             916.5
``conflict``      ECO         767, 767, 767, 767               384 / 383           915.9
``lanes_apart``   both        0, 0, 0, 0                       0 / 0               1000.0
``workload``      base        1968, 2042, 1982, 2008           all lane 0          968.6
================  ==========  ===============================  ==================  =============

The counts equal the cycle model's (720 and 767 a partition), so the lanes
stay busy through the whole case. In the ECO run the loser of a conflict won
the next one 766 times in each partition, every time. Every force record
matched the model in each run (512 records, 0 mismatches).

The cases only suit their own arbiter. Under alternating priority the
``conflict`` case gives 309 to 319 conflicts a partition, and under fixed
priority ``conflict_alternating`` gives 2.

Seen to fail
------------

================================================  ===============================================================
Bad input                                         Monitor message
================================================  ===============================================================
base monitor, ECO RTL (alternating arbiter)       ``conflict 2 on bank 0 granted lanes 10, expected lane 0``
ECO monitor, base RTL (fixed priority)            ``conflict 1: lane 1 lost the previous conflict and lost again``
``conflict`` run on the ``lanes_apart`` data      ``0 conflicts in partition 0, under the floor of 500 for this case``
``lanes_apart`` run on the ``conflict`` data      ``720 conflicts in partition 0, where lanes one bank apart never meet``
================================================  ===============================================================

These were run by hand on copies of the source tree with the files swapped.

The crossbar alone in the ECO revision
--------------------------------------

The crossbar's own bench (the crossbar run of ``make bench-banks``) had
passed in the ECO revision without checking ECO 1 at all. ECO 1 gives
``bank_xbar`` the ports ``clk`` and ``rst_n`` for its priority register
``first_lane``, and the ECO bench instantiated the crossbar without them, so
the register was never clocked. ``rank()`` reads ``first_lane`` through
``int'()``, which turns the unknown value into 0, so the unclocked lead read
as lane 0 and the ECO arbiter behaved as the base's fixed priority, which is
what the unchanged bench expected. The bench change that connected both ports
and modeled the alternating lead had been in the ECO 1 bench patch since the
ECO benches were added (6eeea9e) and was lost when the patch was regenerated
(da1e77f). It still applied and passed.

The ECO bench has it back. Its model hands the lead to the loser of each
conflict at the next edge and to lane 0 at a reset, as the interface
document's table of meeting requests gives it. The directed conflicts and a
one-cycle reset come with it, and the random traffic now holds the core reset
for 4 cycles once lane 1 leads in the second half, with both lanes on one bank
throughout. The outputs are checked in every one of those cycles (lane 1 still
wins the first, since the core reset is synchronous, and lane 0 the others),
and lane 0 must win the first conflict after the reset. In both revisions the
crossbar run now elaborates under the simulator's pin check, so an instance
port that is left out or connected to nothing stops it.
``make bench-xbar-fault``, part of the ECO revision's own checks, runs the
two bad inputs below and fails unless both fail.

================================================  ===========================  ===========================
Crossbar run, seed 1                              Before                       After
================================================  ===========================  ===========================
base revision                                     BENCH PASS, 596 conflicts    BENCH PASS, 596 conflicts
ECO 1 as delivered                                BENCH PASS, 596 conflicts    BENCH PASS, 608 conflicts,
                                                                               4 in the reset
ECO 1 with the lead stuck                         BENCH PASS, 596 conflicts    BENCH FAIL, 604 errors
(``tests/cases/xbar_lead_stuck.patch``)
ECO 1 with the unchanged bench (ports open)       BENCH PASS, 596 conflicts    stopped at elaboration
================================================  ===========================  ===========================

The restored ECO run prints::

  [  2011.6 ns] core reset for 4 cycles from random cycle 2001, lane 1 leading
  [  2023.7 ns] first conflict after the reset in random cycle 2013, granted 01
  [  4010.6 ns] 608 conflicts, 130 of them in the cycle after another, 4 in the core reset
  BENCH PASS

and on the stuck lead::

  [     2.7 ns] ERROR: lane 0 on the same bank again: requests 11 on banks 2 and 2 granted 01, expected 10
  [     7.7 ns] ERROR: lane 1 did not lead after losing the third conflict
  BENCH FAIL bank_xbar: 604 errors

Seen to fail, besides the two inputs of the fault run:

================================================  ===========================================================
Bad input                                         Result
================================================  ===========================================================
crossbar register without its reset               BENCH FAIL, 565 errors, the first at the conflict after the
                                                  directed reset
reset that takes effect only in the first 100 ns  BENCH FAIL, 641 errors, the first in the second cycle of the
                                                  random-traffic reset
base bench without the ``bank_rdata`` connection  stopped at elaboration
ECO bench with ``clk`` connected to nothing       stopped at elaboration
================================================  ===========================================================

The pin check's messages are in ``tools/logs/bench_checks.txt``. The four
inputs above were run by hand on copies of the crossbar and bench files.
The whole ``make bench-banks`` passed in both revisions after the change,
with the bank monitors' ``conflict`` counts as in the table of results
(720 and 767 a partition, the loser winning the next conflict 766 times in
each ECO partition). None of the monitor's runs includes a core reset, so at
the engine level nothing yet checks that the lead returns to lane 0 after a
reset.
