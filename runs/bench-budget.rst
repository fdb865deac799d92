Forward budget in the engine bench
==================================

The budget monitor (``make bench-budget``) runs the engine testbench inside a
wrapper bench and times every record accepted at ``nbr_*`` to its first G at
the contraction array of the partition that took it, in core cycles. It
follows each record in the order that the RTL keeps, that is acceptance order
through the dispatcher, partition order up to the head decision and lane order
from issue to the contraction array. At each of those three points it compares
the record with what the RTL holds (the dispatcher's head, the partition's head
register, and the lane's context with its neighbor-buffer slot and neighbor j)
and stops the run on a mismatch. Records dropped at the head are counted by
reason, beyond the cutoff or over the 64-neighbor limit, and records lost in a
core reset are counted too.

A record meets the budget's condition when no earlier record of its partition
was still waiting to issue when it was accepted, the dispatcher did not stall
while it was inside, a lane was free when it reached the head, the head did not
wait for the atom's contraction bank or for neighbor-buffer slots, and its
first channel met no table-bank conflict. Every such record must reach the
contraction array within 18 cycles ("Logrunner-NNP specification", section
"Budgets"). A run in which no record meets the condition fails, and so does a
run that ends with records accepted but neither timed nor dropped.

The wait for the contraction bank is not one of the three terms of the budget.
In the ``edge`` run 16 records waited at the head for their atom's bank, and 3
of them met the other terms and took 117, 181 and 245 cycles. The monitor
leaves such records out, and the budget's wording should name the case.

Commands
--------

You run the three default runs (``latency``, ``workload`` and ``edge``) and
the fault run like this::

   make bench-budget
   make bench-budget-fault

The logs go to ``$(CB)/budget`` and ``$(CB)/budget-fault``. ``BUDGET_RUNS``
selects other runs. For the ECO revision you add ``BENCH_ROOT`` with the path
of its source tree, as ``own-checks-eco`` does. ``edge`` is the third run
because it drops records for both reasons and makes the head wait for a
contraction bank.

Results
-------

Seed 1. The base revision is the working tree on commit 2e436d2, with the
budget bench and the testbench's report hook added. The ECO revision is the
committed tree of 2e436d2 with the same two bench files added and the four
ECO patches of that commit applied, RTL first. The ECO tree built from the
working tree and its own patches gave the same figures.

==============  ========  =======  =======  ====  ==========  ============
Run             Revision  Timed    Dropped  Met   Worst met   Worst
                                                  (cycles)    overall
==============  ========  =======  =======  ====  ==========  ============
``latency``     base      21       0        12    15          1,237
``workload``    base      32,768   0        4     15          297
``edge``        base      4,723    263      33    15          844
``latency``     ECO       21       0        12    15          1,237
``workload``    ECO       32,768   0        4     15          293
``edge``        ECO       4,723    263      34    15          844
==============  ========  =======  =======  ====  ==========  ============

Of the 263 records dropped in ``edge``, 262 lay beyond the cutoff and one was
over the neighbor limit. Every record that met the condition took 15 cycles,
the count of the RTL's stages. In ``latency`` 7 records met a table-bank
conflict on their first channel. In the base revision 7 records took 16
cycles, and in the ECO revision, whose alternating priority lets a lane win
some conflicts, 4 did. The worst overall figure of ``latency`` is the record held in
the dispatcher across the drain sweep. In ``workload`` only the first records
met the condition, because at full rate every later record has another record
of its partition ahead of it. That run gives the distribution, and
``latency`` and ``edge`` give the check.

The distribution, as records that met the condition over all records timed
(the logs give one-cycle bins up to 31 cycles):

============  ==========  ==========  =============  ==========  ==========  =============
Cycles        latency     edge        workload       latency     edge        workload
              base        base        base           ECO         ECO         ECO
============  ==========  ==========  =============  ==========  ==========  =============
15            12 / 13     33 / 77     4 / 5          12 / 16     34 / 86     4 / 5
16            0 / 7       0 / 10      0 / 3          0 / 4       0 / 7       0 / 4
17            0           0 / 3       0              0           0 / 1       0
18            0           0 / 1       0              0           0           0 / 1
19–20         0           0 / 6       0              0           0 / 1       0
21–31         0           0 / 215     0 / 38         0           0 / 211     0 / 262
32–63         0           0 / 504     0 / 381        0           0 / 494     0 / 1,913
64–127        0           0 / 919     0 / 8,721      0           0 / 944     0 / 9,017
128–255       0           0 / 1,573   0 / 20,706     0           0 / 1,573   0 / 19,398
256–511       0           0 / 793     0 / 2,914      0           0 / 763     0 / 2,168
512–1023      0           0 / 622     0              0           0 / 643     0
1024–2047     0 / 1       0           0              0 / 1       0           0
============  ==========  ==========  =============  ==========  ==========  =============

Seen to fail
------------

``tests/cases/budget_extra_stage.patch`` adds four register stages ahead of the
port register of the partition's ingress queue. The fastest record measured
takes 15 cycles, so four stages put every record at 19 cycles or more, over the
budget wherever the true worst figure lies below it. ``make bench-budget-fault``
copies the RTL into the build folder, applies the patch, runs ``latency`` and
passes only when that run fails with the budget message. It passed in both
revisions::

   ERROR (single round 0): forward budget: record 0 (atom 5, neighbor 6, partition 0, lane 0, slot 0) accepted in cycle 7392 took 19 cycles to its first G, budget 18
   budget: 12 met the condition (nothing ahead, a free lane, no bank wait or conflict), worst 19 cycles, budget 18
   ERROR (end): forward budget: 12 of 12 records that met the condition took more than 18 cycles
   BENCH FAIL latency: 13 errors
   bench-budget-fault: PASS, the monitor caught the extra stages

A copy of the monitor that left dropped records in its queue was run by hand on
``edge``, and the matching stopped at the first dropped record of partition 2::

   ERROR (frame 0): budget monitor, partition 2: head holds 0x07ab01bd7823f8c4, expected record 36 (atom 30, neighbor 114) of partition 2, 0x078e40e4f4cd04cf

Not checked
-----------

Each run used seed 1 only. No run lost a record in a core reset, and no record
waited for neighbor-buffer slots, so those two paths of the monitor were not
exercised. The comparison with the lane's context was not seen to fail. The
wrapper bench reads internal names and so runs on the RTL only, never on the
netlist.
