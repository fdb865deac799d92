Logrunner-NNP integration notes
===============================

Logrunner-NNP is delivered to the tile as one hard block, ``nnp_engine``, with
its four ``nnp_partition`` instances placed and routed inside it. The block is
an L around the tile's mesh router, which fills the notch at its northeast
corner. The ports, registers and the drain protocol are given in
"Logrunner-NNP interfaces", and the function, budgets and floorplan in
"Logrunner-NNP specification".

Coordinates are in µm from the block's southwest corner, with the block in R0.
Figures of the top's layout come from engine-route 16, and figures of the
partition from partition-route 5. Both are the base revision's layouts.

Outline and notch
-----------------

The block's bounding rectangle is 544.320 × 410.400 µm. The notch takes the
northeast corner from the inner corner at (446.688, 205.200) to the corner of
the rectangle, 97.632 × 205.200 µm, so the L covers 203,354.8 µm². The notch
holds none of the block's cells, wires or vias.

The kit's technology LEF has no OVERLAP layer, so the abstract gives the
bounding rectangle as its size and draws the L with its obstructions, which
leave the notch open on every layer. You must therefore place the mesh router
in the notch with the overlap of the two bounding rectangles allowed. In the
GDS the die-area layer (235/0) also covers the whole rectangle.

Inside the L, the partitions (214.272 × 203.040 µm each) stand in two columns
either side of a spine of top-level logic 11.664 µm wide. The corner region
under the notch holds the rest of the top's logic and its five SRAMs.

========  ===================  ===========  ===========================
Instance  Origin (µm)          Orientation  Pin edge faces
========  ===================  ===========  ===========================
u_part0   (6.480, 205.200)     R0           the spine
u_part1   (232.416, 205.200)   MY           the spine
u_part2   (6.480, 2.160)       R0           the spine
u_part3   (232.416, 2.160)     R0           the corner region
========  ===================  ===========  ===========================

The origins are those of engine-route 16.

Pins
----

The block has 277 signal pins, each a single shape on the die edge or on an
edge of the notch. Positions are pin centers (engine-route 16).

==================  ========================================  =====  ===============================  ====
Edge                Ports                                     Layer  Position (µm)                    Pins
==================  ========================================  =====  ===============================  ====
notch, south edge   core_clk, core_rst_n, nbr_valid,          M5     y = 204.700, x = 447.708 to      68
                    nbr_ready, nbr_data[63:0]                        488.124
notch, west edge    force_valid, force_ready,                 M6     x = 446.188, y = 209.232 to      82
                    force_data[79:0]                                 255.888
west                ahb_* (90), fab_clk, fab_rst_n            M6     x = 0, y = 12.240 to 184.272     92
south               scan_en, scan_in[16:0], scan_out[16:0]    M7     y = 0, x = 192.592 to 272.336    35
==================  ========================================  =====  ===============================  ====

The pins on the notch edges lie 0.5 µm inside the L. ``core_clk`` and
``core_rst_n`` sit next to the inner corner, and the neighbor and force pins
start 4 µm from it, 0.576 µm apart. The abstract opens a channel on each one's
layer from the pin to the notch edge, one spacing wider than the pin on either
side, so that your router reaches them from the notch.

Place the builder against the notch's south edge and the integrator beside
its west edge, since the port budgets below leave them little wire.

Power
-----

The supply pins are the block's M7 straps, 0.288 µm wide, as VSS and VDD pairs
every 10.8 µm over the whole L (VSS at x = 3.516 + 10.8·n, VDD 0.384 µm east of
it), with one more pair at the east edge (VSS at 540.816, VDD at 541.200).
West of the inner corner they run from y = 2.151 to 408.249, and east of it to
205.128. Connect your grid to them from M8. Inside, the M7 straps feed M6
straps that join every partition's M5 supply pins by vias, so you make no
connection to the partitions yourself.

The static IR-drop limit is 3% of the supply per rail, from the block's M7 pins
to every cell, and the two levels share it:

=====================================  =====  ======  ======  =====================================
Path                                   Share  VDD     VSS     Measured on
=====================================  =====  ======  ======  =====================================
partition, M5 pins to its cells        1.2%   0.913%  0.718%  partition-route 5, sign-off
top, M7 pins to the partition pins     1.8%   1.680%  1.651%  engine-route 16, sign-off
and to its own cells
both levels                            3%     2.593%  2.369%
=====================================  =====  ======  ======  =====================================

The drop in your grid down to the M7 pins is outside these 3%, so you must
budget it on your side.

For the grid, each partition draws 67.2 mW with its eight SRAMs (its sign-off,
at the typical corner), and the whole block 315.0 mW at the workload's
activity (the top's sign-off on engine-route 16), or 0.50 A at 0.63 V. Every
SRAM has a typical-only timing view, so these figures are estimates.

Clocks
------

==========  ===============================  ============  =============  ===========================
Clock       Entry                            Period, func  Period, shift  Domain
==========  ===============================  ============  =============  ===========================
core_clk    notch, south edge, M5,           937 ps        10 ns          everything but the
            x = 447.708                                                   AHB-Lite slave
fab_clk     west edge, M6, y = 153.168       2.5 ns        10 ns          AHB-Lite slave and its
                                                                          half of the bridge
==========  ===============================  ============  =============  ===========================

The two clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Its clock trees are built and frozen, so you balance
your tree to the clock pins. The block's insertion delay is the clock tree
path of each clock pin in its Liberty views. At an input transition of 20 ps
it reads (engine-route 16):

==========  ================  ================  ================
Clock       SS                TT                FF
==========  ================  ================  ================
core_clk    550.2 to 619.6    421.0 to 474.2    345.9 to 399.2
fab_clk     122.6 to 163.2    97.1 to 121.0     81.5 to 96.7
==========  ================  ================  ================

Values are in ps, shortest to longest path.

Port budgets
------------

Every data port is registered inside the block. The delays below are the
outside share of each path, which your logic and wire must meet. They count
from the clock's arrival at a reference register near the mean arrival of the
block's registers, so the block's insertion delay does not enter them. Both
clocks carry 30 ps of setup and 8 ps of hold uncertainty, and every minimum
delay is 0.

====================================================  ========  ================================
Ports                                                 Clock     Maximum delay outside
====================================================  ========  ================================
nbr_valid, nbr_data in, nbr_ready out                 core_clk  375 ps
force_ready in, force_valid, force_data out           core_clk  470 ps
ahb_* in and out                                      fab_clk   1.0 ns
scan_in[15:0], scan_out[15:0]                         core_clk  half the period, 468.5 ps in func
                                                                and 5 ns in shift
scan_in[16], scan_out[16]                             fab_clk   half the period, 1.25 ns in func
                                                                and 5 ns in shift
====================================================  ========  ================================

The constraints assume a BUFx2_ASAP7_75t_R driving each input and 4 fF on each
output. The reference registers of engine-route 16 are
``u_fit.g_row[2].u_row.dot_prev[3]`` for ``core_clk`` and
``u_bridge.u_alive_sync.q`` for ``fab_clk``. Their names change with each layout, and the SDC views name the
current ones.

The constraints hold these exceptions:

==================================  ==================================================
Paths                               Constraint
==================================  ==================================================
core_rst_n, fab_rst_n to their      at most 937 ps, clock latency ignored, no hold
synchronizers                       check
bridge request and its fields into  at most 937 ps, clock latency ignored, no hold
core_clk, acknowledge and response  check
into fab_clk
setup to scan_out                   checked in the shift mode only
scan_en                             0 in the func mode, 1 in the shift mode
==================================  ==================================================

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain and then acts synchronously, so its
clock must run while it is asserted, and assertion and release each take two
edges. You can assert and release the two independently.

A core reset clears every core register of the top and the four partitions, and
with them every record and force in flight. ``nbr_ready`` and ``force_valid``
fall at the fourth ``core_clk`` edge after ``core_rst_n`` falls. After the
release the block clears its accumulator in 128 cycles with ``nbr_ready`` low,
and CTRL.enable stays 0 until the host sets it. Every AHB-Lite access gets ERROR
until the clear ends. An access whose answer reaches the slave by the second
``fab_clk`` edge after ``core_rst_n`` falls completes with that answer, and
every other access in flight ends with ERROR. The tables and weights in the
SRAMs are kept.

A fabric reset resets the AHB-Lite slave and its half of the bridge.
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 during it. ``ahb_hrdata`` is not
reset and holds the last read data. The core domain goes on with records, forces
and the drain, and a write that it had already accepted takes effect. The first
access after the release is served, even one whose address phase is at the first
``fab_clk`` edge after ``fab_rst_n`` rises.

Scan
----

Every functional register is on one of 17 chains, which share ``scan_en``. To
shift, hold ``scan_en`` at 1 and run both clocks at 10 ns. Capture uses the
func constraints with ``scan_en`` at 0. Every clock gate opens while
``scan_en`` is 1.

The chains differ between the revisions, because each ECO stage stitches its
new registers into existing chains ahead of one of their members. Each such
register lengthens its chain by one flop and flips the chain's polarity.

=====  ==========================  ========  ==============  ==============
Chain  Ports                       Clock     Base revision   ECO revision
=====  ==========================  ========  ==============  ==============
0      scan_in[0], scan_out[0]     core_clk  5,434           5,434
1      scan_in[1], scan_out[1]     core_clk  5,434           5,434
2      scan_in[2], scan_out[2]     core_clk  5,434           5,435, inverts
3      scan_in[3], scan_out[3]     core_clk  5,434           5,434
4      scan_in[4], scan_out[4]     core_clk  5,434           5,434
5      scan_in[5], scan_out[5]     core_clk  5,434           5,434
6      scan_in[6], scan_out[6]     core_clk  5,434           5,435, inverts
7      scan_in[7], scan_out[7]     core_clk  5,434           5,445, inverts
8      scan_in[8], scan_out[8]     core_clk  5,434           5,442
9      scan_in[9], scan_out[9]     core_clk  5,434           5,439, inverts
10     scan_in[10], scan_out[10]   core_clk  5,434           5,437, inverts
11     scan_in[11], scan_out[11]   core_clk  5,434           5,434
12     scan_in[12], scan_out[12]   core_clk  5,434           5,437, inverts
13     scan_in[13], scan_out[13]   core_clk  5,434           5,435, inverts
14     scan_in[14], scan_out[14]   core_clk  5,434           5,435, inverts
15     scan_in[15], scan_out[15]   core_clk  5,434           5,434
16     scan_in[16], scan_out[16]   fab_clk   113, inverts    113, inverts
=====  ==========================  ========  ==============  ==============

The table gives each chain's flops, and "inverts" where the chain returns the
complement of what was shifted in. Each core chain runs through a segment of the
top's registers and then one partition chain, and chains 4p to 4p + 3 end in
``u_part``\ *p*. ECO 1 adds one register to chain 2 of every partition, and ECO
2 adds 30 registers to the top's segments. A full load takes 5,434 shift cycles
(54.3 µs at 10 ns) in the base revision and 5,445 (54.5 µs) in the ECO revision.
The chains were traced (``scripts/scan_chains.py``) on the routed netlists of
both levels and revisions, built from commit 9a595c1.

Keep-outs
---------

The block routes on M1 to M7, and its abstract obstructs M1 to M7 and the
threshold-voltage layers over the whole L. Route your nets over the block on
M8 and M9 only, and place none of your cells inside the L. The notch is open
on every layer. Inside, the top's nets cross the partitions on M6 and M7, and
the partitions route on M1 to M5.

Revisions
---------

The block comes in a base and an ECO revision. The ECO revision carries two
functional changes taken after netlist freeze:

======  =========  ==================================================================
Change  Level      Effect
======  =========  ==================================================================
ECO 1   partition  After a table-bank conflict the lane priority alternates, so the
                   losing lane wins the next conflict. Results are the same.
ECO 2   top        The atom energy saturates to 16 bits instead of wrapping, and
                   STATUS[4] (energy overflow) is set when the saturation changes a
                   value. In the base revision STATUS[4] reads 0.
======  =========  ==================================================================

ECO 1 sits in the room that the base floorplan reserves for it beside the
bank arbiter ("Logrunner-NNP specification", section Room for the late
changes). ECO 2's new cells stand mostly beside the fitting network's
output stage and the register block, on both sides of ``u_part3``, since the
placer put that stage's energy register in the spine, away from its room.
The outline, the pins, the supply straps and the clock trees' cells stay as
in the base in both levels; the netlists, parasitics, timing views and GDS
differ. Compare the sizes and pins that the checks of ``make views`` print
for both revisions before you take the ECO views.

Spare cells
-----------

From release 1.1 both levels carry spare cells for later metal-only
changes. They stand in clusters of about 20 cells, each with a
``TIELOx1_ASAP7_75t_R`` tie cell, and are named
``spare_<cluster>_<index>`` with the tie cell ``spare_<cluster>_tie`` and
the tie net ``spare_<cluster>_low``. A general cluster holds three
``SDFHx1_ASAP7_75t_R`` flops and 17 LVT gates: ``INVx2``, ``NAND2x1`` and
``AO22x1`` (two each), and ``INVx4``, ``BUFx2``, ``BUFx4``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x1`` and
``XNOR2x1`` (one each).

=========  ==========================  ========  =====================================
Level      Clusters                    Cells     Places
=========  ==========================  ========  =====================================
partition  36 general, 1 targeted      938       a 6 × 6 grid over the core, and the
                                                 arbiter cluster (181 cells) in the
                                                 room beside the bank arbiter
top        36 general, 9 targeted      1,153     the spine (12 clusters) and the
                                                 corner region (24), and one beside
                                                 each register that ECO 2 widens
=========  ==========================  ========  =====================================

No register of a partition lies more than 23.9 µm from a cluster's centre,
and no register of the top's spine and corner region more than 21.0 µm
(floorplan check on the placed layouts of commit 9a595c1). The AHB-Lite
bridge in the top's west strip has no cluster near it.

Every input of a spare, the flops' CLK, SE and SI included, is tied to its
cluster's tie net, and every output is open. The spares are on no scan
chain and no clock net, and the gates and tie nets are marked don't-touch
in the database. A later metal-only change may take any spare whose outputs
are open: it cuts the inputs that it uses from the tie net, wires them and
the outputs to the changed logic, and joins a spare flop to a clock leaf
net of the tree and between two neighbors of a scan chain. Inputs that the
change leaves unused stay on the tie net. It must not add, remove, resize
or move any cell, fill and taps included, since the base layers are fixed.

Release 1.1 is not released, since no release run has run on its present
layouts (README, ``runs/release.rst``).

Views
-----

``make views`` writes the views of both levels in both revisions into
``build/views/LEVEL/REVISION/``, with LEVEL ``nnp_partition`` or ``nnp_engine``
and REVISION ``base`` or ``eco``. ``make views-base`` writes the base revision
alone. Until the ECO layouts exist, ``make views`` stops at the ECO revision
and names the layout file it lacks. The base views take about four minutes on
two threads.

=========  ===========================================  ===================================
View       Files                                        Contents
=========  ===========================================  ===================================
GDS        LEVEL.gds                                    routed layout with the cells merged
LEF        LEVEL.lef                                    abstract
Liberty    LEVEL_slow.lib, LEVEL_typical.lib,           timing view at SS (0.63 V, 100 °C),
           LEVEL_fast.lib                               TT (0.70 V, 25 °C), FF (0.77 V, 0 °C)
netlist    LEVEL.v                                      routed netlist
SPEF       LEVEL_slow.spef, LEVEL_typical.spef,         parasitics of the level's own nets
           LEVEL_fast.spef
SDC        LEVEL_func.sdc, LEVEL_shift.sdc              constraints of each mode
=========  ===========================================  ===================================

Every view is written from the routed database of its level and revision.
Note the following when you use them:

* The top's GDS holds the partitions' layouts. The SRAM cells in it are empty,
  since the platform has no layout for them, and no density fill has been
  added, since the platform has no fill rules.
* The netlist leaves out fillers and taps. The top's netlist has the
  partitions as ``nnp_partition`` instances, whose netlist is the partition's
  view of the same revision.
* Each Liberty view is written in a session with its corner alone. It times
  every path at the functional clocks with ``scan_en`` free, so one view
  serves both modes, and it assumes no input driver. The top's view rests on
  the partition's view of the same revision.
* ASAP7 has one set of RC rules, so the three SPEF files are extractions with
  the same rules and agree to within rounding. The top's SPEF holds its own
  nets. For flat analysis, read the partition's SPEF under each of
  ``u_part0`` to ``u_part3``.
* The SDC views are the project's constraints read on the routed database in
  each mode and written out with every value resolved. Clocks are propagated,
  port delays name their reference register, and no file is sourced. They
  carry no comments, so the reasons for the exceptions are those given above.
* The partition's abstract obstructs M1 to M5 over its whole outline, has its
  502 signal pins on M4 on its east edge in R0, and has its supply pins on M5
  straps, 0.12 µm wide, as pairs every 5.4 µm. Its ports take 562.2 ps (60% of
  the period) outside, from the reference register
  ``u_ingress.g_entry[58].stored[40]`` (partition-route 5).

``make views`` checks each level and revision before it ends. Every view must
exist and be non-empty, each Liberty view must read in OpenSTA with every port
of the netlist, each SDC must source nothing and read back on the netlist
without a message, and the abstract must read in OpenROAD with one pin for
each port, VDD and VSS, and no obstruction above its highest pin layer.

These make variables point the views elsewhere:

=========================  ==========================  ================================
Variable                   Default                     Meaning
=========================  ==========================  ================================
``BASE_PARTITION_LAYOUT``  ``build/partition``         routed partition, base
``BASE_ENGINE_LAYOUT``     ``build/engine``            routed top, base
``ECO_PARTITION_LAYOUT``   ``build/eco/partition``     routed partition, ECO
``ECO_ENGINE_LAYOUT``      ``build/eco/engine``        routed top, ECO
``VIEWS_DIR``              ``build/views``             where the views are written
=========================  ==========================  ================================

Traffic and obligations
-----------------------

The block takes one record per cycle while atoms average about 52 neighbors or
more. The fitting network serves one atom per partition in a pass of 208
cycles, so with fewer neighbors N per atom the block takes about 4N records per
208 cycles (about 769 per 1,000 cycles at 40 neighbors). In the engine
testbench the workload run (64 neighbors per atom) took 968.6 records per
1,000 cycles, or 927.9 with its drain, and the small_atoms run (52 neighbors
per atom) 970.3.

The builder must send the records of an atom together, all with the same i,
close the atom with ``last``, and offer no record of a new frame until the
host's drain write has completed. The host must:

* write CTRL.drain only after the frame's last record has been accepted, and
  tell the builder when that write has completed,
* read a frame's energy from ENERGY_FRAME after its drain, before the next
  drain starts,
* load tables, weights and CUTOFF only with CTRL.enable at 0 and STATUS.idle at
  1, and write each 64-bit word low half first,
* set CTRL.enable after a core reset, once an access returns OKAY.

The integrator must take the 512 force records of each drain and may stall
them with ``force_ready``.
