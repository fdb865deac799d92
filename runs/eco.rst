Functional ECOs
===============

Both ECOs are scripted stages on the frozen routed databases of the base
revision: ECO 1 on partition-route 5, ECO 2 on engine-route 16. Each stage
synthesizes the patched RTL (``make eco-tree`` applies the patches in
``eco/`` to a copy of the committed tree), finds the registers whose
next-state logic changed and the new ones, copies their fan-in cones into
the database, and proves on random patterns and then exhaustively over the
changed cones that no endpoint differs from the patched netlist; every
copied gate must drive a load. New cells start in the reserved room where
their logic is near it, and beside their logic otherwise, and at the top the
new logic's wires over 100 um are split before routing. New registers take an existing leaf of the clock tree and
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
so the room lies 367 um from the logic that changed.

Placement of the new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three arrangements above shared the stage's placement of the new
cells, and that placement was the cause of their misses. Each new cell
started at the middle of the cells it connects. The add's cells, with their
inputs in the corner region and their loads in the spine, started over
``u_part3``, and the legalizer took them to free rows far off. New register
bits whose only connections were new cells or wide nets never left the
reserved room: four bits of ``b3`` and one of ``pick_energy`` stood 88 to
370 um from the register's other bits. The routed ECO then read -780 ps,
and repair added about 340 buffers.

The stage now starts no new cell over a partition: a middle there moves to
the partition's edge on the side of the cell's drivers. A new bit of an
existing register starts at the middle of the register's other bits, or,
where a partition stands between those bits and the existing logic that
feeds the new bit, beside that logic, so that the new logic before the
register stays on one side and the crossing moves to the register's
output, whose next stage has the whole cycle. Hold is repaired with the
top's margin of 5 ps (the largest difference found between the flow's and
sign-off's hold at the top, 4.1 ps) instead of 10. Three tries on the
second RTL arrangement, each a run of ``make eco2-engine`` on engine-route
16, in this order:

====================================================== ========= ========== ===========
ECO 2 placement                                        Routed    Repaired   Cells added
                                                       (SS,      (SS, flow) or moved
                                                       flow)
====================================================== ========= ========== ===========
new cells off the partitions, registers as before      -703.6 ps +5.7 ps    451
and new register bits beside their other bits          -880.0 ps -173.4 ps  277
and beside their data logic across a partition         -313.2 ps +10.3 ps   259
====================================================== ========= ========== ===========

In the second try the five new bits of ``u_fit.energy_value`` stood in the
spine beside bits 0 to 15, so the widened carry and the 220 um crossing over
``u_part3`` fell into one cycle, captured by the spine's clock 75 ps before
the corner region's (-173.4 ps). In the third they stand in the corner
region beside the add, and ``u_regs.energy_arrival`` in the spine takes them
across the partition one cycle on. The third stands (commit ``42bd501``)::

  eco: 29 new registers start beside the other bits of the register they widen, 5 of them beside their data logic across a block instead
  eco: 21 of 154 new cells start in the room, the rest beside their logic
  eco: 28 new cells moved off u_part0, u_part1, u_part2, u_part3 to their drivers' side in the last pass
  eco: routed slacks (setup hold) slow {-313.25 24.70} fast {217.80 8.48}
  eco: repair changed 212 of 5166 cells near the new logic
  eco: repaired slacks (setup hold) slow {10.27 24.70} fast {217.87 8.49}
  eco: 154 cells added, 33 removed, 0 routing violations
  eco_cells: 259 cells added or moved, limit 400
  eco_cells: PASS

ECO 1 takes the same stage script. Its new register has no other bits, and
no partition lies in its way, so its layout is unchanged (135 cells added or
moved, +23.4 ps).

The equivalence check proves the routed ECO 2 netlist equal to the patched
RTL again (``make eco-equivalence-engine``: EQUIVALENT, exit 0). The whole
sign-off of the ECO revision's top, with the ECO 1 partition's views and
GDS, passes (``runs/signoff/nnp_engine_eco.txt``)::

  PASS  electrical   13 of 13 items passed, 517 s
  PASS  slack        36 of 36 items passed, 531 s
  PASS  frozen       6 of 6 items passed, 628 s
  PASS  power        4 of 4 items passed, 1474 s
  PASS  ir           2 of 2 items passed, 1759 s
  PASS  drc          3 of 3 items passed, 3791 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS nnp_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The worst setup path at SS is now ``u_fit.weight_word[9]`` to a product
register of row 0 (+20.5 ps against the base's +34.5 ps), since the four new
bits of ``b3`` load the weight word's nets. The worst slew is 0.308 ns, at
``u_fit.b3[15]``'s data pin, against 0.32 ns.

============================== =========== ============ ===========
Figure                          Base        ECO 2        Limit
============================== =========== ============ ===========
cells added / removed           —           246 / 33
cells resized / moved           —           100 / 13
cells added or moved            —           259          400
setup, sign-off (SS)            +34.5 ps    +20.5 ps     >= 0
hold, sign-off                  +8.2 ps     +8.2 ps      >= 0
worst slew, sign-off            0.284 ns    0.308 ns     0.32 ns
power, sign-off                 314.95 mW   315.08 mW
IR drop VDD / VSS               1.680% /    1.680% /     1.8%
                                1.651%      1.651%
============================== =========== ============ ===========

The first whole run of the ECO 2 top was stopped by the machine's memory
limit during its gate-level simulation, while four flat-timing runs ran
beside it; the run above is the second, run alone.

Release 1.1: the ECOs on the spare-bearing base
-----------------------------------------------

Neither change met its targets as a metal-only change on the spare cells
(``runs/spares.rst``), so both are delivered all-layer on the 1.1 base, by
the same stages as in release 1.0. The all-layer stages leave the spare
cells alone: they are kept from repair, and the sweep of dead logic never
reaches them.

ECO 1 on the 1.1 partition (``make eco1-partition``)::

  eco: start slacks (setup hold) slow {26.77 20.84} fast {176.12 8.68}
  eco: 90 cells added, 1 of them registers, 74 pins moved to new logic
  eco: routed slacks (setup hold) slow {-24.32 20.89} fast {176.12 8.68}
  eco: repair changed 5 of 2879 cells near the new logic
  eco: repaired slacks (setup hold) slow {6.61 20.97} fast {176.12 8.68}
  eco: 90 cells added, 62 removed, 0 routing violations
  eco_cells: 91 cells added or moved, limit 250

ECO 2 on the 1.1 top (``make eco2-engine``) first missed. The stage's
repair, now in up to four rounds, converged short of the target, so the base
carries margin on the paths that the change lengthens (layout mode only,
``flow/constraints/nnp_engine.sdc``):

============================================== ========== =========== ==========
Top base                                       Base,      ECO 2       ECO 2
                                               flow       routed      repaired
============================================== ========== =========== ==========
no margin                                      +12.7 ps   -361.9 ps   -29.4 ps
60 ps on the energy add                        +34.9 ps   -381.6 ps   -15.7 ps
and 40 ps on the register block's energy sum   +12.0 ps   -302.1 ps   +5.9 ps
============================================== ========== =========== ==========

The slacks are the flow's, in the layout mode, whose margins count against
the energy paths; sign-off times the functional mode without them. With no
margin the worst path was the widened energy add from
``u_fit.pick_energy[4]`` into ``u_fit.energy_value[20]``. With the first
margin it moved to the register block's sum, from ``u_regs.energy_atom[1]``
into ``u_regs.energy_low[15]`` (-18.8 ps in the stage's report), beside
which the change's saturation logic lands.

With both margins one round of repair changed 218 of 5,584 cells near the
new logic and brought the change to +5.9 ps, hold +9.0 ps at FF::

  eco: 157 cells added, 30 of them registers, 17 pins moved to new logic
  eco: routed slacks (setup hold) slow {-302.07 27.27} fast {208.58 9.04}
  eco: repair changed 218 of 5584 cells near the new logic
  eco: repaired slacks (setup hold) slow {5.88 27.52} fast {208.60 8.97}
  eco: 157 cells added, 33 removed, 0 routing violations
  eco_cells: 287 cells added or moved, limit 400

The base with both margins reads +12.0 ps in the flow's layout mode, which
counts the margins, against +34.9 ps with the first alone. The whole
sign-offs of the ECO layouts on the 1.1 base were not run for the ECO 2 top
yet; the ECO 1 partition's is in ``runs/signoff-1.1/``.

ECO 2 on the seven-row top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of commit ef43cfa has seven grid rows of spares in the corner
region in place of six. Its own layout is no worse (+11.5 ps at the flow's
route), but the ECO 2 stage on it routed at -1,411.0 ps and repaired only
to -149.8 ps, with 457 cells added or moved (release run of ef43cfa,
``runs/release.rst``). Both tops were built again side by side in this
work's build folders (ef43cfa and b411d33, the last six-row commit) and the
new cells' places compared. Both bases split ``u_fit.energy_value`` alike:
bits 6, 10, 12 and 14 stand in the corner region beside
``u_fit.pick_energy``, the other twelve in the spine, across ``u_part3``.
Two causes were read from the placed cells and the worst paths:

- The enable muxes of the new bits ``energy_value[16]`` to ``[20]``
  (``AO32x1``) take the enable from an inverter of the base in the spine
  and the value and the register's own output from the corner region.
  Their middle falls on ``u_part3``, and the stage sets such a cell off the
  block on the side of its drivers, whose middle lies near the block's
  middle line. On the six-row top the muxes fell on the corner side, beside
  their registers; on the seven-row top they fell on the spine side, so
  that the energy add crossed ``u_part3`` to the mux and back to the
  register (-1,411 ps routed).
- With that fixed alone (the side of a cell set off a block is that of the
  register whose data input it drives), the stage routed at -529.5 ps and
  repaired to -21.0 ps with 281 cells. The worst path then ran from the
  carry chain in the corner region to a full adder of the widened sum in
  the room beside the weight memory, 95 um south, and back. The enable
  muxes of ``u_fit.b3``'s new bits stood in that room, since their middle
  lay within the stage's 40 um reach of it, and the adder that shares an
  inverter with them followed. On the six-row top the room held 18 spare
  cells of the grid, which kept those cells out of it.

The stage now starts a new cell that drives a register's data input beside
that register, at the top only (``flow/eco/patch.tcl``, ``at_registers``),
and a cell set off a partition goes to its register's side. The registers
that ECO 2 widens stand about 90 um from the room, and the base's own muxes
of those registers stand beside them. On the seven-row top (commit 28eb5c5,
in the working build folder)::

  eco: 0 of 157 new cells start in the room, the rest beside their logic
  eco: 47 new cells start beside the register whose data input they drive
  eco: routed slacks (setup hold) slow {-552.45 27.66} fast {209.99 8.84}
  eco: repair changed 242 of 6687 cells near the new logic
  eco: repaired slacks (setup hold) slow {1.71 27.65} fast {210.03 8.84}
  eco: worst slack at the new cells (setup hold) 4.906097 8.840424
  eco: 157 cells added, 34 removed, 0 routing violations
  eco_cells: 262 cells added or moved, limit 400

The partition's ECO 1 stage does not use the rule and gave the same figures
as before (+6.6 ps, 91 cells). The metal-only stage shares the rule for
cells set off a partition; its three attempts in ``runs/spares.rst`` ran
before the change and were not run again.

ECO 2 on the top of the drain-start mend
----------------------------------------

The drain-start mend (commit 6f947da) adds one register and a few gates to
the top, and commit 9a595c1 adds an eighth row of spare clusters in the
corner region (``spares.rst``), so the base top was laid out again (flow:
+22.6 ps at route, hold +9.4 ps) and ECO 2 ran on it with the same stage.
Built at commit 9a595c1 in the working build folder::

  eco: start slacks (setup hold) slow {22.57 21.19} fast {234.95 9.41}
  eco: 1 of 161 new cells start in the room, the rest beside their logic
  eco: 47 new cells start beside the register whose data input they drive
  eco: routed slacks (setup hold) slow {-561.66 21.19} fast {234.79 9.34}
  eco: repair changed 51 of 6963 cells near the new logic
  eco: repaired slacks (setup hold) slow {3.13 21.19} fast {234.75 9.41}
  eco: worst slack at the new cells (setup hold) 9.568176 9.876862
  eco: 161 cells added, 38 removed, 0 routing violations
  eco_cells: 190 cells added or moved, limit 400

The flow's repaired slack is in layout mode. The same stage on the top of
commit 835cdc3 (seven rows, the mend alone) had routed at -605.1 ps and
repaired to +3.5 ps with 274 cells. ECO 1 on the partition, which neither
change touches, gave the same figures as before (+6.6 ps, 91 cells).

Unloaded gates and long wires
-----------------------------

The whole sign-off of the ECO 2 top of 9a595c1 failed one slew limit:
``eco2_g119/C``, 0.34 ns against at most 0.32 at SS, in both modes. The
gate drove nothing. The cone extraction resolved the partner of every
layout net that it drives anew, and then moved only the loads that reach a
changed endpoint; where none did, the copied cone stayed without loads. The
ECO 2 patch held nine such gates (``eco2_g98``, ``g113``, ``g114``, ``g116``
to ``g121``) and the ECO 1 patch two (``eco1_g35``, ``g36``). The stage
placed ``eco2_g119`` beside the read multiplexer and its driver
``eco2_g121`` beside its own inputs, 217 um away, and the flow read 290 ps
at the end of that wire where sign-off read 340.

The extraction now copies a partner's logic only where a load moves to it,
and fails a patch in which a new gate drives no load (``make
eco-patch-loads``, which must name the eight unloaded gates of the case
``tests/cases/eco_unloaded.patch`` and pass both built patches; the case
alone runs in CI). ECO 1 then copies 87 gates in place of 89, and ECO 2 122
in place of 131.

A sign-off run of the slack and electrical groups on the ECO 2 top built so
(commit 6fa442d) failed the same limit at another gate: ``eco2_g117/B2`` and
``B3``, 0.334 ns. Their net runs 224 um from the new register
``u_regs.energy_overflow``, which stands beside its data logic, to the gate
that reads it back beside the read multiplexer. Repair had put a BUFx5 at
the driver, and the flow read 228 ps at the far end. Seventeen nets of the
new logic spanned over 100 um, the longest 312.5 um. The stage now runs
``repair_design -max_wire_length 100`` on those nets alone, every other net
held, before the first route (commit 1e4fadf). Two of them were not split
and remain about 225 um long, each driven by a strong cell that repair
chose (a BUFx16f and a CKINVDCx20); sign-off's slew limit holds on both.

Built at commit 1e4fadf in the working build folder::

  eco: 152 cells added, 30 of them registers, 17 pins moved to new logic
  eco: 17 nets of the new logic span over 100 um, the longest 312.5 um; repair changed 49 cells on them
  eco: routed slacks (setup hold) slow {-25.38 21.19} fast {234.88 9.41}
  eco: repair changed 4 of 5026 cells near the new logic
  eco: repaired slacks (setup hold) slow {4.58 21.19} fast {234.92 9.41}
  eco: 152 cells added, 38 removed, 0 routing violations
  eco_cells: 193 cells added or moved, limit 400

The stage's own figure at its end is +3.8 ps (layout mode). Splitting the
long wires also took the routed slack from -493.3 ps (the same stage
without it) to -25.4 ps, since the widened energy path crossed the same
wires. ECO 1 on the partition, with its two unloaded gates gone::

  eco: 88 cells added, 1 of them registers, 74 pins moved to new logic
  eco: routed slacks (setup hold) slow {-21.92 20.97} fast {176.12 8.68}
  eco: repaired slacks (setup hold) slow {4.24 21.55} fast {176.12 8.69}
  eco: 88 cells added, 62 removed, 0 routing violations
  eco_cells: 89 cells added or moved, limit 250

The whole sign-offs of both ECO layouts are in ``release.rst``.
