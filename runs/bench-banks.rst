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
