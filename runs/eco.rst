Functional ECOs
===============

Both ECOs are scripted stages on the frozen routed databases of the base
revision: ECO 1 on partition-route 5, ECO 2 on engine-route 16. Each stage
synthesizes the patched RTL (``make eco-tree`` applies the patches in
``eco/`` to a copy of the committed tree), finds the registers whose
next-state logic changed and the new ones, copies their fan-in cones into
the database, and proves on random patterns and then exhaustively over the
changed cones that no endpoint differs from the patched netlist. New cells
start in the reserved room where their logic is near it, and beside their
logic otherwise. New registers take an existing leaf of the clock tree and
are stitched into an existing chain between two registers close by. Only the
touched nets are routed again, repair is limited to the new logic's
neighbourhood with every other cell locked, and the clock trees keep their
cells.

ECO 1, partition
----------------

::

  eco: 90 cells added, 1 of them registers, 74 pins moved to new logic
  eco: u_xbar.first_lane$_DFF_P_ clocked from leaf clknet_leaf_149_core_clk, next register 1.4 um away
  eco: routed slacks (setup hold) slow {-49.58 24.50} fast {187.19 8.77}
  eco: repair changed 77 of 2774 cells near the new logic
  eco: repaired slacks (setup hold) slow {23.38 24.50} fast {187.19 8.77}
  eco: 90 cells added, 61 removed, 0 routing violations
  eco_cells: 135 cells added or moved, limit 250

The new arbitration logic at first cost 49.6 ps of setup on the path from
the lanes' bank requests through the priority register to the table macros.
Repair near the new logic restored the start's +23.4 ps. The equivalence
check proves the routed ECO 1 netlist equal to the patched RTL
(``make eco-equivalence-partition``: EQUIVALENT, exit 0), and the whole
sign-off of the ECO 1 partition passes::

  PASS  frozen       6 of 6 items passed, 464 s
  PASS  slack        36 of 36 items passed, 710 s
  figures: ... setup_slack_ns=0.024514 hold_slack_ns=0.008449 ... eco_cells=135
  SIGNOFF PASS nnp_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== =========== ============ ===========
Figure                          Base        ECO 1        Limit
============================== =========== ============ ===========
cells added / removed           —           130 / 61
cells resized / moved           —           25 / 5
cells added or moved            —           135          250
setup, flow (SS)                +23.3 ps    +23.4 ps     >= 0
hold, flow (FF)                 +8.8 ps     +8.8 ps      >= 0
============================== =========== ============ ===========

ECO 2, top
----------

The first version of the ECO 2 RTL saturated the energy in the fitting
network's output stage. The stage routed it at -1,090 ps and repaired it to
-98.1 ps, on the path from ``u_fit.pick_energy`` through the 21-bit add of
``b3``, the range test, the clamp and its fan-out to 16 bits into
``u_fit.energy_value``. The reserved room beside the weight memory lay 366 um
from that logic, since the placer had put the fitting network's rows near
the spine. The RTL now hands the whole raw energy to the register block,
which saturates it on its copy into the sum's input register, a stage that
had the whole cycle free.

The RTL was arranged three ways, each routed by the same stage:

================================================ =========== ===========
ECO 2 RTL                                        Setup (SS,  Cells added
                                                 flow)       or moved
================================================ =========== ===========
saturate in the fitting network's output stage   -98.1 ps    not counted
saturate in the register block's copy stage      -63.0 ps    533
add b3 and saturate in the register block        -899.9 ps   702
================================================ =========== ===========

In the third, the add drew inputs from the spine (the energy registers) and
the corner region (``b3``), so the stage placed its new cells between them,
over ``u_part3``, from where legalization moved them far off. The second
stands. Its worst path still runs from ``u_fit.pick_energy`` (corner
region's west edge) through the widened add to ``u_fit.energy_value``
(spine)::

  eco: 154 cells added, 26 of them registers, 40 pins moved to new logic
  eco: room at (485.440, 82.080) to (496.240, 90.720), 369.3 um from the moved pins
  eco: routed slacks (setup hold) slow {-780.48 24.57} fast {57.82 8.47}
  eco: repaired slacks (setup hold) slow {-63.04 24.60} fast {221.11 8.46}
  eco: 154 cells added, 33 removed, 0 routing violations
  eco_cells: FAIL, 533 cells added or moved, over the limit of 400

The plan put the room for ECO 2 beside the weight memory, where the fitting
network's output stage was expected. The placer put that stage's energy
register in the spine instead, next to the register block that reads it,
so the room lies 367 um from the logic that changed. The fix that was not
tried is to place the new cells at the pick register, so that only the
16 to 21 finished bits cross the partition, as in the base revision.

The equivalence check proves the routed ECO 2 netlist equal to the patched
RTL (``make eco-equivalence-engine``: EQUIVALENT, exit 0). The whole
sign-off of the ECO revision's top, with the ECO 1 partition's views and
GDS, ends open on the two listed items::

  OPEN  slack        35 of 36 items passed, 365 s
          fail setup/func/SS: -0.065306 ns (at least 0), u_fit.pick_energy[4]$_DFFE_PP_/QN to
          u_fit.energy_value[20]$_DFFE_PP_/D; 4 of 25360 endpoints miss, by 0.1561 ns in all
  PASS  frozen       6 of 6 items passed, 434 s
  PASS  ir           2 of 2 items passed, 1180 s
  figures: ... power_mw=315.12 period_ns=0.937 setup_slack_ns=-0.065306 hold_slack_ns=0.008228 ... eco_cells=533
  SIGNOFF OPEN nnp_engine_eco (not signed off): 28 passed; open: slack, goals

============================== =========== ============ ===========
Figure                          Base        ECO 2        Limit
============================== =========== ============ ===========
cells added / removed           —           497 / 33
cells resized / moved           —           174 / 36
cells added or moved            —           533          400
setup, sign-off (SS)            +34.5 ps    -65.3 ps     >= 0
hold, sign-off                  +8.2 ps     +8.2 ps      >= 0
IR drop VDD / VSS               1.680% /    1.680% /     1.8%
                                1.651%      1.651%
============================== =========== ============ ===========

Not run: a placement of ECO 2's new cells by timing with every other cell
locked, and a register for the output stage beside the weight memory.
