Engine clock trees and routing
==============================

These runs take the placed ``nnp_engine`` through its clock trees, repair at
SS and FF, routing on M1 to M7, fill and the GDS. The four partitions are
hardened macros with the LEF and the three timing views of the routed
partition (``runs/partition-route.rst``), and their GDS is merged into the
top's.

The trees follow the partition's recipe (LVT buffers to BUFx12f, M5 wire,
25 ps skew limit, SRAM clock pins on leaf drivers of their own, port
registers on leaf nets of their own). The tree builder reads each
partition's clock tree path from its view and reaches the partition's clock
pin early by that much, so that the registers on both sides of a partition
edge see the same clock edge.

Runs
----

Run 1 stopped after the tree at the constraint check. Once the port delays
count from a register's clock pin, the timer lists ``ahb_htrans[0]``, an
input that drives nothing, as an unconstrained endpoint of its own. The
flow's check now passes over such inputs and names them.

Run 2 routed globally at -94.1 ps, with 179 tracks over capacity, and left
821 violations after detailed routing, in two places::

  (('Metal Spacing', 'M4'), 348), (('Short', 'M4'), 156), (('Lef58EolKeepOut', 'M4'), 102),
  (('RightWayOnGridOnly', 'M6'), 82), (('RightWayOnGridOnly', 'M5'), 68), ...

The M5 and M6 markers lay on the neighbor and force pins at the notch,
which stood off their layer's tracks. These pins are now placed on the
tracks. The M4 markers lay at the pin edges of the accumulator banks, where
cells stood 1.08 um from the pins; the rows are now cut back 4.32 um there
and the channel of each bank pair is 16 um.

Run 3 still had 676 violations, all at the pins of the two R0 banks. An M3
track crossed each of their pins, and the router dropped vias into the pins
whose M4 ends came within spacing of the banks' supply stripes; at the
mirrored banks no track crosses a pin and the router entered on M4. The R0
banks now stand 16 nm off the site grid, so that no M3 or M5 track crosses
their pins, and run 4 routed with no violation.

Run 4 still had two kinds of misses. The scan outputs of the core chains
end at the south edge, far from the partitions that drive them, and missed
setup by up to 91.8 ps in the functional and layout modes; the tester reads
them only while shifting, so setup to them is left to the shift mode. The
AHB-Lite inputs crossed the south-west partition from the west edge before
their first buffer, with slews of 392 ps (limit 320) in the slack check of
run 4::

  fail slew/func/SS: 15 pins over; worst port_buffer_scan_out_2_9487/Y 0.4075 ns (at most 0.32),
       rebuffer1816/A 0.3924 ns (at most 0.32)

A strip of the top's own rows, 4.32 um wide, now runs along the west edge,
so that those pins get their buffers before the wires over the partition,
and the output ports' buffers are left free for repair. Run 5 routed at
+8.1 ps setup and +5.4 ps hold with no violation and no slew over its limit
in the flow.

Slews over the partitions
-------------------------

The slack check of run 5's layout still found 11 pins over the 320 ps slew
limit at SS, each at the far end of a 220 um wire from the spine to the
corner region over ``u_part3``, where no buffer can stand::

  rebuffer1533/A   0.320000   0.383537   -0.063537 (VIOLATED)
  rebuffer1581/A   0.320000   0.382309   -0.062309 (VIOLATED)

The flow reads the same pin at 212 ps (net ``net1532``, 55.0 fF of wire,
driven by a BUFx12f), and sign-off's extraction gives 58.8 fF and
2,811 ohm, so the difference lies in how the two timers turn a long RC
wire into an edge. Four repairs were tried on the routed database or at
global routing, and none is in the flow:

======= ============================================ ================================
Run     Change                                       Result
======= ============================================ ================================
6       142 nets with over 175 ps rerouted with      the extraction rules price every
        0.16 um wires on M6 and M7 (five times the   width of a layer alike, so only
        width, the next legal one)                   capacitance grew: 90 fF, edges
                                                     of up to 701 ps in the flow
7       the same nets rerouted with three times the  those nets fell to 26 to 31 fF
        spacing on M6 and M7                         and 104 to 164 ps, but rerouted
                                                     neighbours rose to 563 ps
8       all 768 nets over 150 um given twice or      global route -148.1 ps: the
        three times the spacing before global        scan inputs' nets took detours
        routing                                      (59 tracks over capacity)
9       only the 681 nets between the spine and the  global route -295.0 ps: the
        corner region given three times the spacing  pair records to the force
        before global routing                        accumulator took detours
======= ============================================ ================================

The wires over ``u_part3`` share a corridor of M6 and M7 tracks between the
supply straps, and wider spacing for most of them pushes the rest round.
What remains is structural: a strip of the top's rows between the two east
partitions, where each crossing could take a repeater halfway, or
feed-through buffers inside the partition. Either changes the outline or
the partition.

The layout of run 5 stood, and the 11 pins were listed in
``signoff/pending``, until runs 10 and 11 below.

Coupling on the crossing wires
------------------------------

A count of the 768 nets whose pins lie more than 150 um apart, on run 5's
layout with sign-off's SS extraction, showed where the edges come from. All
of them cross ``u_part3`` point to point over 217 to 225 um on M6, with
about the same resistance (2,833 ohm at the median). The 11 failing nets
carried 55 to 60 fF, of which 52 to 53 fF was coupling to their neighbours,
against 31 fF and 18.5 fF for the median net. They lie in two bundles at
the south and north ends of the partition, packed on adjacent tracks along
the whole crossing. A stronger driver moves such an edge little: with every
driver of the 11 nets made a BUFx24 in LVT, the worst still read 358 ps, and
in SLVT 355 ps.

Run 10 left every other M6 track over the partitions free, by blockages
laid before global routing, so that no crossing wire could have a neighbour
on the next track. Coupling fell (median 14.9 fF), but the crossings found
room by detours. Nine pins still failed, worst 382 ps: three nets ran the
whole crossing on M2 or M4 in the 2.16 um strip between ``u_part3`` and the
die edge (``net1586``: 217.7 um of M2, 6,652 ohm), and six in the north
bundle took 108 to 150 um of M7 to reach a free track. Global routing read
-44.4 ps and 515 tracks over capacity, and the routed layout missed setup by
0.5 ps in sign-off. The first attempt of run 10 also left 548 false shorts
between the blockages and the M6 straps, so the blockages now skip the
straps' tracks.

Run 11 drops the track blockages. It closes M1 to M5 in the strips between
the partitions and the die edge (``flow/engine/edge_strips.tcl``), and adds
an ECO stage on the routed database (``flow/engine/eco.tcl``). The stage
extracts the wires, gives each crossing wire over 42 fF a rule of three
times the M6 spacing, and routes those wires again, in up to three rounds,
since each round crowds some neighbours. The 42 fF threshold lies below the
49.6 fF at which run 5's crossings began to fail in sign-off. A first
version of the rule also spaced M7 and sent 3 of the rerouted wires on M7
detours of up to 129 um (flow slews up to 371 ps), so the rule now spaces
M6 alone. Two wires still stepped round the north bundle with 67 and 129 um
of M7, at 344 and 330 ps in sign-off, so the stage ends by making the
driver of any crossing wire whose edge still passes 300 ps in the flow a
BUFx24 in LVT, with every other cell locked.

::

  eco: round 1, 56 crossing wires over 42.0 fF, worst 55.4 fF
  eco: round 2, 17 crossing wires over 42.0 fF, worst 58.3 fF
  eco: round 3, 5 crossing wires over 42.0 fF, worst 50.2 fF
  eco: 78 crossing wires spaced
  eco: 3 crossing drivers resized to BUFx24: rebuffer1185 load_slew11632 load_slew12187

============================== ======= ======= ========== =========== =========
Layout                         Setup   Hold    Slews over Worst slew  Overflow
                               (ps)    (ps)    0.32 ns    (ns)        (tracks)
============================== ======= ======= ========== =========== =========
run 5                          +22.1   +2.3    11         0.384       225
run 10, free tracks            -0.5    +6.6    9          0.382       515
run 11, route stage only       n/r     n/r     n/r        n/r         238
run 11, spacing on M6 and M7   n/r     n/r     3 (flow)   0.371 (flow) 238
run 11, spacing on M6          +24.6   +6.7    2          0.344       238
run 11, and drivers resized    +24.6   +6.7    0          under 0.32  238
============================== ======= ======= ========== =========== =========

Setup, hold and slews are sign-off's (``--only slack,electrical``) at SS
for setup and slew and the worst corner for hold, except where marked as the
flow's. The route stage of run 11 alone was not run through sign-off.

Run 12 adds one M5 and one M7 supply pair at the core's east edge, after
the project's own IR check found 15 mV there (``engine-ir.rst``). The
whole top was placed and routed again, and the new placement moved the
crossing wires: the ECO stage spaced 101 of them and resized 12 drivers,
and sign-off still found two slews over the limit and one scan path at
-2.1 ps of hold at FF (``u_fit.g_row[2].u_slot.grad_entry[117]`` to
``u_fit.g_row[3].u_slot.grad_entry[126]``), where the flow had read
+6.7 ps. The ECO stage now also resizes inverters, picks drivers from
280 ps rather than 300, and repairs hold with 10 ps of margin, which added
about 1,670 hold buffers. One pin stays over the limit:

::

  fail slew/func/SS: 1 pins over; worst _081568_/A 0.3563 ns (at most 0.32)

Its wire (``net1258``) runs from a BUFx24 at the spine's north end to an
inverter 11 um inside the corner region, at y = 199 um in the north bundle,
and it took 136 um of M7 to find two free tracks for its spacing rule.

============================== ======= ======= ========== ===========
Layout                         Setup   Hold    Slews over Worst slew
                               (ps)    (ps)    0.32 ns    (ns)
============================== ======= ======= ========== ===========
run 11, final                  +24.6   +6.7    0          under 0.32
run 12, first ECO              +14.2   -2.1    2          0.340
run 12, final                  +7.6    +10.9   1          0.356
============================== ======= ======= ========== ===========

Run 12 is the layout that stands: it trades run 11's clean slews for an
IR drop that meets the specification's 3% over both levels (3.35% on
run 11's grid).

Crossings removed and spread (runs 13 to 15)
---------------------------------------------

Runs 6 to 12 all worked on the coupling of crossing wires that were already
there. Their cause is the floorplan: every link between the spine and the
corner region crossed ``u_part3`` on M6, and ``u_part3``'s own links were
among them, since it faced the spine while the logic it talks to (the
dispatcher, the fitting network, the force accumulator and the control
registers) stands in the corner region. On run 12's global routes, 579
nets crossed the partition's middle on M6, and the gcell rows at
y = 175 to 196 um were full (7 nets in a row of 0.57 um).

Run 13 turns ``u_part3`` to R0, so that its pin edge faces the corner region
and its link registers stand there, and gives global routing half the M6
tracks over the partitions, so that the crossings spread over the
partition's height. The placer filled the spine's freed room with the
fitting network's per-partition slots, so the count of long nets stayed
near 780, but no gcell row over the partition held more than 5 of them,
and most held 3 or fewer. The spacing ECO stage found 39 wires over 42 fF
in its first round, against 56 before. Sign-off found no slew over the
limit::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row nnp_engine:electrical:*: remove the row
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.937 setup_slack_ns=0.00058 hold_slack_ns=0.010866

Sign-off's IR check, which runs at the top since the limits changed, read
3.51% on VDD and 3.72% on VSS on run 12, at the middle of ``u_part3``. The
check feeds a partition's current in at the middle of each of its M5 supply
pins, and the top's regular M6 pitch left those points up to 4.3 um of
0.12 um M5 from the nearest via. The same analysis on floorplans alone
(partitions and SRAMs at their sign-off powers, no standard cells) read
3.40% there, and then 2.85% at the two outer accumulator banks once the
partitions were mended, because one M5 pair crossed each of them against
two for the inner banks:

================================================ ======== ======== =========
Grid (floorplan only, VDD)                        Partition Banks    Worst
================================================ ======== ======== =========
run 12's grid                                    3.40%    2.85%    3.40%
one M6 pair across each partition row's middle   1.73%    2.85%    2.85%
and the banks under two M5 pairs each            1.73%    1.67%    1.73%
three M6 pairs 1.08 um apart across the middle   1.19%    1.67%    1.67%
================================================ ======== ======== =========

A macro grid with its own M5 and M6 straps over the SRAMs was tried too and
left the 16 nm shifted R0 banks partly unconnected (7 to 16%), so it is not
in the flow. Run 14 took the last grid and bank places. Its global route
missed setup by 161.2 ps on the core reset's bound: the placer had pulled
the bridge's readiness synchronizer, which samples ``core_rst_n``, to the
AHB-Lite pins at the west edge, 445 um from the reset pin. The bound leaves
about 170 ps from the pin, so run 15 holds both registers that sample
``core_rst_n`` at the inner corner with the neighbor and force port
registers, and global routing then met setup at +30.8 ps.

Holding the readiness synchronizer at the reset pin stretched the fabric
clock's tree across the die, and the tree builder left one port register
of that clock 38.3 ps early at SS. The cause lay in the constraint: the
reset's input delay referred to a register's clock arrival, about 520 ps at
SS, which counts into the data's arrival while the max-delay bound
ignores clock latency, so the 937 ps bound left about 170 ps from the pin.
Run 16 counts the bound from the pin and holds nothing there. Its global
route met setup at +17.6 ps, and the routed layout at +24.9 ps setup and
+8.5 ps hold in the flow, with the fabric clock's port registers within
23.5 ps of their mean. The spacing ECO found 25 crossing wires over 42 fF in
its first round. Run 16 is the base revision's layout.

Run 15 also repairs hold in the ECO stage with 5 ps of margin rather than
10. On run 12 the two readings that had set the 10 ps (+6.7 ps in the flow,
-2.1 ps in sign-off) were of different paths. Timing run 12's routed
database both ways, the flow read at most 4.1 ps more hold slack at FF than
sign-off over its 200 worst endpoints, except at three scan inputs behind
one gated clock net (``clknet_1_1_0__013262_``, the row-3 gradient slots),
which sign-off's extraction lumps into a single 2,574 ohm piece with its
capacitance at the far end, 18.5 ps apart. Of the 1,665 hold buffers that
the 10 ps margin added on run 12, 1,557 served scan-shift paths (a
register's QN to the next SI) and 80 functional D pins; only 20 endpoints
lay below 10 ps, and the rest was the repair's padding. On run 13 the
margin of 10 ps added 1,583 cells; on runs 15 and 16 the 5 ps margin added
none, since the flow's worst hold was already +10.8 and +8.5 ps.

============ ============== ======== ======== ======== ========= ===== =========
Run          Stage reached  WNS (ps) TNS (ps) Hold     Overflow  DRC   Cell area
                                              (ps)     (tracks)        (um2)
============ ============== ======== ======== ======== ========= ===== =========
1            clock tree     -124.2   -2,316.1 +2.0     n/r       n/r   9,278.5
2            detailed route -94.1    -2,380.9 +3.8     179       821   9,521.8
3            detailed route -81.0    -308.6   +5.5     300       676   9,747.7
4            GDS            -91.8    -434.5   +6.3     351       0     9,806.9
5            GDS            +8.1     0        +5.4     225       0     9,614.1
6            repair route   +5.0     0        +4.6     n/r       0     9,614.1
7            repair route   +7.7     0        +5.4     n/r       0     9,614.1
8            global route   -148.1   -1,568.3 +5.0     59        n/r   9,631.4
============ ============== ======== ======== ======== ========= ===== =========

Slack is the worst of SS and FF in the flow (global route for runs 2 and 3,
extracted wires for runs 4 and 5), hold at FF. The die of run 5 is
544.320 x 410.400 um with a notch of 97.632 x 205.200 um.

Clock trees
-----------

In run 5, on extracted wires:

========== ====== ================= =============== ===================
Clock      Corner Mean arrival (ps) Spread (ps)     Port registers (ps)
========== ====== ================= =============== ===================
core_clk   SS     541.4             510.1 to 588.7  within 1.0 of mean
core_clk   FF     334.7             320.6 to 356.5  within 2.5 of mean
fab_clk    SS     90.6              85.5 to 94.0    within 2.1 of mean
fab_clk    FF     52.3              49.2 to 55.0    within 1.5 of mean
========== ====== ================= =============== ===================

The partitions' clock pins are early by 286.4 to 297.1 ps at SS and 170.2 to
180.6 ps at FF. Their own registers' mean arrival is 314.6 ps and 191.4 ps,
so they see the edge 18 to 28 ps (SS) and 11 to 21 ps (FF) after the top's
registers. The tree builder matches the views' clock tree path at its least
input slew, which lies below the mean arrival; the 20% share of the period
between the levels holds this.

Sign-off
--------

The whole sign-off of run 5 (``signoff-excerpts.rst``) passes slack
(+22.1 ps setup, +2.3 ps hold), clocks (latency 553 ps, skew 76 ps, port
registers within 32.9 ps of the mean), DRC, LVS, routing and the level
check. Before it, an earlier run of the same layout had found two faults of
the flow and the configuration:

- The GDS merge read the partition's LEF by a relative path, which its
  reader takes from the DEF's folder, so the two mirrored partitions lost
  their size and stood at the wrong origin (``u_part1 (nnp_partition) is
  not at its place in the GDS``). Every path is now made absolute.
- The equivalence and register checks found the partitions' scan inputs
  rewired (``16 of 1658 macro inputs differ``). They are now held low in
  the comparison, since they read nothing while ``scan_en`` is low.

That run's open items were the 11 slews above, and power and IR drop,
which stop because the locked limits give a macro power to the partition's
SRAMs, which the top does not place. Run 12's whole sign-off is in
``signoff-excerpts.rst``.

Not run
-------

Density fill, as for the partition. Flat timing across the levels is the
project's own check ``make flat-timing`` (README).
