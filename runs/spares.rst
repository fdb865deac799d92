Spare cells and the metal-only trials
=====================================

Both base layouts of release 1.1 carry spare cells, placed after the first
global placement and before the clock tree (``flow/common/spares.tcl``). A
general cluster holds 20 cells and a tie cell:

==========================  =====
Type                        Count
==========================  =====
``SDFHx1_ASAP7_75t_R``      3
``INVx2``, ``NAND2x1``,     2 each
``AO22x1``
``INVx4``, ``BUFx2``,       1 each
``BUFx4``, ``NOR2x1``,
``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``XOR2x1``,
``XNOR2x1``
``TIELOx1_ASAP7_75t_R``     1
==========================  =====

Gates are LVT, flops the RVT scan flop of most registers. ``AO22x1`` and
``AOI22x1`` stand in for a mux, which the kit lacks. Every input of a spare,
the flops' CLK, SE and SI among them, is on its cluster's tie net
(``spare_<cluster>_low``), outputs are open, and the gates and tie nets are
kept from optimization. The flops stay free until the tree is built, since
the tree builder stops on a kept flop.

Trial mapping
-------------

Synthesis of the whole patched RTL onto the spare types gave 141 gates and
one register for ECO 1 (89 and one all-layer) and 345 gates and 30
registers for ECO 2. The cone extraction could not prove such a netlist
against the layout, since none of its logic matches the layout's in
structure: the proof of ECO 1 had not ended after 45 minutes and was
stopped. The stages therefore map only the logic of the all-layer patch
(``scripts/spare_map.py``), which synthesis turns into spare types and
proves equal to its input. The mapping is timed by the base layout: each
input of the patch's logic arrives at its arrival time in the base, and
each output is due at the required time of the pins that it drives, with
their share of the old nets' capacitance as its load
(``flow/eco/patch_times.tcl``).

======================================  ==============  ==============
Mapping                                 ECO 1           ECO 2
======================================  ==============  ==============
all-layer patch, any type               89 gates        124 gates
spare types, one 200 ps budget          115 gates       172 to 183
spare types, timed by the base          95 to 99        155 to 179
registers                               1               30
======================================  ==============  ==============

The targeted clusters hold each change's mapping with half as many again of
each type, since the timed mapping shifts between types from one base to
the next. ECO 1's cluster (181 cells) holds ``AO332x1`` (48), ``INVx1``
(32), ``AO21x1`` (14), ``AO32x1`` and ``AND2x2`` (12 each), and smaller
counts of nine other types with two ``SDFHx1_ASAP7_75t_L``. ECO 2 has a
cluster beside each register that it widens, sized from the share of the
mapping whose logic feeds that register: ``u_regs.energy_atom`` (146 cells),
``u_fit.energy_value`` (111), ``u_fit.pick_energy`` (31),
``u_regs.energy_arrival`` (25), ``u_fit.b3`` (15) and each row's
``energy_value`` (15). Six ``BUFx12f`` stand in each of the clusters at the
two ends of the crossing over ``u_part3``.

Metal-only ECO 1
----------------

The stage (``make metal1-partition``, ``flow/eco/metal.tcl``) starts from
the routed 1.1 partition, hands each mapped cell's connections to the
nearest free spare of its type, clocks the new register from a leaf and
stitches it into a chain, routes the touched nets and stops if any cell of
the base was added, removed, resized or moved. It repairs nothing. Three
attempts, each on a spare-bearing base:

====================================================  ==============  ==========
Attempt                                               Setup (SS,      Farthest
                                                      routed)         spare
====================================================  ==============  ==========
1: one 200 ps budget, cluster in the arbiter's room   -228.7 ps       61.6 um
2: mapped by the base's arrival, required and load    -244.2 ps       16.5 um
   times, cluster sized from that mapping
3: base with 150 ps of margin from the lanes' bank    -727.1 ps       136.1 um
   requests, cluster amid those requests
====================================================  ==============  ==========

The base started at +26.5 ps (attempt 1), +26.8 ps (attempt 2) and +13.3 ps
(attempt 3). Hold stayed at +8.6 ps or more in every attempt, and every
routed attempt had no routing violation and no cell of the base changed.

In attempt 1 the worst path ran from ``g_lane[0].u_lane.req_valid`` through
the new grant logic into ``u_ingress.count[6]``. The grant reached
``rebuffer2454/A`` at 903.6 ps, where the base's own logic had it at
638.8 ps. The spare cone adds four to six gates of the small spare types in
place of the base's two, with up to 20 um of wire at each end, since the
cluster stands where the placer left room rather than among the grant's
loads::

  spare_arbiter_147/Y (INVx2)    684.9 ^
  spare_arbiter_113/Y (OAI21x1)  711.7 v
  spare_arbiter_70/Y (AND2x2)    753.4 v
  spare_arbiter_42/Y (AO32x1)    813.6 v
  spare_arbiter_65/Y (AND2x2)    864.3 v
  spare_arbiter_109/Y (AOI21x1)  903.6 ^
  rebuffer2454/A                 905.2 ^
  u_ingress.count[6]/D          1404.0   required 1175.4, slack -228.7

Attempt 2 gave the mapper the base's timing, which cut the mapped logic from
115 to 95 gates, but the routed result was no better. An ``AOI21x1`` spare
drove 18 loads (261 ps slew), and an ``INVx1`` drove ``rebuffer2454`` over
12.6 fF of wire (160 ps slew): the mapper cannot see the wires from a fixed
spare to the loads, and no buffer may be added. Attempt 3 laid the base out
again with the grant paths held 150 ps short of the period (layout mode
only). The base met it, at a cost of 13.5 ps of the partition's worst
slack, and the grant logic of the patch fell from 89 to 76 gates. The timed
mapping then had slack to spare and chose types that the arbiter cluster
holds few of, so with those types barred most cells came from the general
grid, up to 136 um away (-727.1 ps). The cluster would have to be sized for
that mapping in turn.

The loss on the grant path, 230 to 260 ps in attempts 1 and 2, is larger
than the margin that the base could carry: at 150 ps the base already gave
up half its slack elsewhere. ECO 1 is therefore delivered as the all-layer
ECO on the 1.1 base.

Metal-only ECO 2
----------------

The same stage on the 1.1 top (``make metal2-engine``), three attempts:

======================================================  =================  ==========
Attempt                                                 Result             Farthest
                                                                           spare
======================================================  =================  ==========
1: one 200 ps budget                                    stopped: no free   
                                                        ``AO332x1`` left
2: mapped by the base's timing, ``AO332x1`` and         setup -1,339.5 ps  238.8 um
   ``MAJx2`` barred (four and three at the top)         hold -177.3 ps
3: as 2, with a pair of ``BUFx12f`` spares on every     stopped: seven
   new net whose loads lie over 150 um from its driver  long nets, twelve
                                                        ``BUFx12f``
======================================================  =================  ==========

The top base started at +12.7 ps and +7.3 ps (setup, hold). The mapped
change needs 155 to 167 gates and 30 flops against the 154 cells of the
all-layer patch, and the flops' own clusters hold only their flops and a
few gates each, so most gates come from the general grid of the spine and
the corner region, up to 239 um from where their logic stands. The energy
add then crosses ``u_part3`` several times instead of once. Attempt 3 found
seven new nets over 150 um long where the clusters hold strong buffers for
five, one for each new bit of the crossing that the plan foresaw.

ECO 2 is therefore delivered as the all-layer ECO on the 1.1 base, and
release 1.1's ECO revision is all-layer at both levels.

The all-layer ECO 2 on the 1.1 top routed at -361.9 ps and repaired to
-30.4 ps in the stage's two rounds, against +10.3 ps on release 1.0's base.
The path is the widened energy add from ``u_fit.pick_energy[4]`` into
``u_fit.energy_value[20]``. The 1.1 top starts with 12.7 ps of setup slack
against 24.9 ps in release 1.0, and the targeted spare clusters beside
``u_fit.energy_value`` and ``u_fit.pick_energy`` take room where the
change's new cells stood. A margin on that path in the base, written as
``set_max_delay`` from the weight word and to the energy registers in the
layout mode, made the timer end paths at internal pins and read -468 ps in
the base flow, so it was withdrawn.

Places
------

The pictures show the spare cells of the 1.1 base layouts after placement,
highlighted (``make pictures``, the top's from the layout of commit 9a595c1):
the partition's 6 × 6 grid with the arbiter cluster mid-channel between the
table banks, and the top's column of clusters in the spine and a grid of
eight rows in the corner region, with the targeted clusters of ECO 2 beside
the spine's register block and in the corner region.

.. image:: partition-spares.png

.. image:: engine-spares.png

Eighth row in the corner region
-------------------------------

At the drain-start mend (commit 835cdc3) CI's top, which is placed on the
partition's placement abstract, failed the floorplan check::

  FAIL: register u_accum.g_fifo[1].u_fifo.g_entry[4].stored[70]$_DFF_P_ lies
  25.3 um (straight line) from the nearest spare cluster centre (g26), at most
  25 over 11833 registers

The register stands at (540.7, 145.3) um, between an SRAM and the core's
east edge, where the SRAMs had pushed clusters g26 and g29 aside (g26 from
x = 526 to 518.9 um). The flow's own top of the same commit passed at
22.3 um, and the same top placed with 8 threads in place of 4 failed alike,
so the placement decides whether a register crosses 25 um. The grid was
replayed on a 1 um lattice of the free area of the spine and the corner
region, with the SRAMs' push as in ``flow/common/spares.tcl``:

==========================  ========  ==========================
Corner grid                 Clusters  Farthest free point
==========================  ========  ==========================
seven rows of 29 um         33        24.5 um, at (541.2, 146.7)
eight rows of 25.4 um       36        22.1 um, at (541.2, 132.7)
==========================  ========  ==========================

With eight rows (commit 9a595c1) the floorplan check passes on both tops:

=====================  ===============  ==========  ============
Top                    Farthest         Spare       Share of
                       register         cells       placed cells
=====================  ===============  ==========  ============
CI's top               23.1 um (g29)    1,153       2.09%
the flow's top         21.0 um (g26)    1,153       2.10%
=====================  ===============  ==========  ============

The lattice replay was a script outside the project, run once; the
floorplan check is what judges the layouts.
