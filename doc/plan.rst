Logrunner-NNP specification
===========================

Logrunner-NNP is the force engine of one tile of the molecular-dynamics
accelerator. It takes neighbor records from the tile's neighbor-list builder,
evaluates a tabulated embedding and an INT8 fitting network for every atom, and
returns one force record per atom to the integrator. It is built in ASAP7 for a
core clock of 1.067 GHz (937 ps) as four hardened partitions under one top
level. The accelerator has 64 tiles and one engine in each.

What you see at the ports and registers, and the outcome wherever two requests
meet on one resource, is specified in "Logrunner-NNP interfaces". This
document gives the structure, the arithmetic, the budgets, the clocks and
resets, and the floorplan.

Levels and units
----------------

=========  =================  ==========================  ======================================
Level      Module             Instances                   Planned size
=========  =================  ==========================  ======================================
partition  ``nnp_partition``  ``u_part0`` to ``u_part3``  about 84,000 cells, 8 macros
top        ``nnp_engine``     one                         about 47,000 cells of its own, 5 macros
=========  =================  ==========================  ======================================

The partition parameter ``LANES`` sets the number of embedding lanes. Two are
planned and 1 to 3 are legal, but one lane gives the engine only one neighbor per
two cycles, so the value is chosen from 2 and 3. The first synthesis (slow
corner, LVT and RVT cells, every register kept) counted 83,499 cells at
``LANES`` = 2 and 93,405 at ``LANES`` = 3. Two lanes come nearer the original
estimate of 30,000 cells and meet the rate, so ``LANES`` stays 2. The top
instantiates the partitions without overrides. The function is never cut or
padded to reach a size.

The count is still far from 30,000, so the planned size is corrected to about
84,000 cells. The estimate was made before three units reached their present
form:

=====================================================  ================================
Unit added after the estimate                          Size at ``LANES`` = 2
=====================================================  ================================
``nbr_ingress``, 64-record queue in flops              4,246 registers
``reverse_unit`` with its own geometry and switching   about 38,500 cells
units
``contract_array``, two accumulator banks              3,140 registers
=====================================================  ================================

The partition has 18,264 registers and 21,663.8 µm² of area, of which
9,033.4 µm² are macros. The top's own logic is corrected in the same way from
17,000 to about 47,000 cells (46,680 cells and 11,729 registers at the first
synthesis), of which the fitting network takes about 29,500 cells and the force
accumulator about 8,800.

=========  ===================  ===========================================================
Level      Unit                 Function
=========  ===================  ===========================================================
partition  ``nbr_ingress``      input register and a 64-record queue, bypassed when empty
partition  ``geometry``         r², segment and offset, cutoff test, neighbor count, close
                                tokens (one instance forward, one in the reverse unit)
partition  ``switch_unit``      1/r, switching weight, environment vector (two instances)
partition  ``lane``             channel walk, bank request, quadratic evaluation
partition  ``bank_xbar``        bank arbiter, address crossbar, read-data crossbar
partition  ``table_banks``      four 256x64 table banks
partition  ``contract_array``   per-lane 8×4 accumulation, descriptor serializer
partition  ``neighbor_buffer``  256-entry ring over four 64x256 macros
partition  ``reverse_unit``     gradient intake, pair forces, atom force sum
partition  ``part_config``      table load and readback, cutoff, overflow flag
top        ``nbr_dispatch``     input register, atom-to-partition dispatch, drain hold
top        ``fit_net``          INT8 fitting network, weight memory, atom energy
top        ``force_accum``      pair FIFOs, four accumulator banks, drain and clear sweeps
top        ``ahb_slave``        AHB-Lite slave on ``fab_clk``
top        ``fab_bridge``       request and acknowledge bridge into ``core_clk``
top        ``engine_regs``      control, status, counters, energy, load bus
both       wrappers             ``clock_gate``, ``sync_2ff``, ``reset_sync``, SRAM wrappers
=========  ===================  ===========================================================

Data flow
---------

The builder sends the records of one atom together and closes the atom with the
``last`` bit. The dispatcher registers every accepted record and gives each new
atom to the next partition in the order 0, 1, 2, 3, 0, and so on. A further
register stage separates its head from the per-partition output registers, which
sit in the spine next to the partition pins. It forwards records at one per
cycle while that partition has queue credits.

A partition queues up to 64 records (one whole atom) in ``nbr_ingress``, because
its lanes take a record only every four cycles while the atom arrives at one a
cycle. The geometry stage forms r², the table segment and offset, and the
cutoff test. Records beyond the cutoff, and in-cutoff records past the atom's
64th, are dropped there. A dropped record that carries ``last`` travels on as a
close token that uses no lane. The switching unit forms 1/r, the switching
weight s and the environment vector R = s·(1, x/r, y/r, z/r).

Each lane takes one kept neighbor and walks its eight channels, one channel a
cycle. For channel c it requests table word (segment, c), evaluates the
embedding G and its derivative GD from the word's quadratic coefficients, and
passes them to the contraction array, which accumulates the 8×4 descriptor
D[c][k] = Σ G_c·R_k. The lane also writes one 256-bit entry per neighbor into
the neighbor buffer: j, the displacement, and G and GD of all eight channels.

When an atom closes, its descriptor goes to the top's fitting network in four
128-bit beats. The network keeps the energy at the top and returns the 32-value
descriptor gradient in four beats. The reverse unit reads the atom's
buffer entries back, recomputes the geometry and switching function from the
stored displacement with its own instances of those units, and forms every pair
force. It sends −F to atom j for each neighbor and the sum of F to atom i once
per atom, as pair-force records to the top. The force accumulator adds each
record into its entry. After the host's drain command it sends one 80-bit force
record per atom and clears the entry.

Memories
--------

=========================  ======================  =============  ======  =====  ==========
Use                        Macro                   Size (µm)      Part.   Top    mW each
=========================  ======================  =============  ======  =====  ==========
table banks                ``fakeram_256x64``      16.72 × 42.0   4              2.0
neighbor buffer            ``fakeram7_64x256``     33.25 × 46.8   4              2.5
fitting-network weights    ``fakeram7_128x64``     16.72 × 21.6           1      1.5
force accumulator (1R1W)   ``fakeregfile_128x64``  8.36 × 33.6            4      1.5
=========================  ======================  =============  ======  =====  ==========

That is 16 + 16 + 1 + 4 = 37 macros. The sizes are from the ASAP7 platform's
LEF views. Every macro carries its signal pins on M4 along its west side in R0,
and its supply on M4 stripes. The platform ships no usable simulation model for
``fakeram7_64x256``, ``fakeram7_128x64`` or ``fakeregfile_128x64``, and the
model of ``fakeram_256x64`` ORs its writes, so simulation uses the project's own
models of all four. Every macro timing view is typical-only, so figures that rest
on them are estimates.

Distance tables
~~~~~~~~~~~~~~~

The embedding of each channel is tabulated over r² by the table-plus-quadratic
method of "A Reconfigurable Hardware Architecture for Miscellaneous
Floating-Point Transcendental Functions" (Electronics, 2023), section 3.2. As in
that paper's configuration 2, each segment holds the coefficients a, b and c of a
quadratic in 12, 22 and 26 bits, in one 64-bit word:

===========  ======  ============================================
Bits         Field   Format
===========  ======  ============================================
[63:60]      unused  written as 0, ignored by the lanes
[59:48]      a       signed 12 bits
[47:26]      b       signed 22 bits
[25:0]       c       signed 26 bits
===========  ======  ============================================

The 128 segments are uniform in r² over [0, 2²⁴), so a segment spans 2¹⁷. Table
word n = 8·s + c (segment s, channel c) lies in bank (s + c) mod 4 at address
{s[6:2], c}, so the eight channels of one neighbor visit all four banks twice.

Fitting-network weights
~~~~~~~~~~~~~~~~~~~~~~~

The weight memory holds 128 words of 64 bits. Byte n of a word is bits
[8n+7:8n], and 16-bit values are little-endian in the same way.

=========  ===============================================================
Words      Contents
=========  ===============================================================
0–63       W1, word 2i + h holds W1[8h + n][i] in byte n (input i = 0–31,
           hidden unit 8h + n)
64–95      W2, word 64 + 2i + h holds W2[8h + n][i] in byte n (i = 0–15)
96–97      w3, word 96 + h holds w3[8h + n] in byte n
98–101     b1 as signed 16 bits, word 98 + q holds b1[4q + n] at [16n+15:16n]
102–105    b2, packed as b1
106        b3 as signed 16 bits in [15:0]
107–127    unused, readable and writable
=========  ===============================================================

Neighbor buffer entry
~~~~~~~~~~~~~~~~~~~~~

=========  ================================================
Bits       Field
=========  ================================================
[8:0]      j
[23:9]     dx, signed 15 bits
[38:24]    dy
[53:39]    dz
[149:54]   G of channels 0–7, signed 12 bits each, channel 0 lowest
[245:150]  GD of channels 0–7, signed 12 bits each
[255:246]  0
=========  ================================================

Arithmetic
----------

Every stage works on integers. In the equations below ``>>`` is an arithmetic
shift right, which rounds toward minus infinity, and every product and sum is
exact before the shift. ``sat_n(v)`` clamps v to the signed n-bit range,
``wrap_n(v)`` keeps the low n bits as a signed value, and ``clamp(v, lo, hi)``
clamps to [lo, hi]. The reference model (``model/nnp_math.py``) is the
bit-exact statement of the same operations.

Records and geometry
~~~~~~~~~~~~~~~~~~~~

A neighbor record is {last[63], i[62:54], j[53:45], dz[44:30], dy[29:15],
dx[14:0]}, with the displacement in signed 15-bit units. ``rc2`` is the 24-bit
CUTOFF register.

::

   r2       = dx² + dy² + dz²                 unsigned, below 3·2²⁸
   kept     = r2 < rc2                        and fewer than 64 kept so far
   seg      = r2[23:17]
   t        = r2[16:5]

Because rc2 is below 2²⁴, every kept record has r2 < 2²⁴, and seg and t cover
it fully. The 64-neighbor limit counts kept records only. A record beyond the
cutoff is never counted, and only the 65th and later in-cutoff records of an
atom are dropped and flagged.

Switching unit
~~~~~~~~~~~~~~

The reciprocal distance is itself a table-plus-quadratic evaluation on a
constant ROM of 32 rows, of which rows 8 to 31 are used.

::

   horner(a,b,c,x) = (((((a·x) >> 12) + b) · x) >> 12) + c

   q     = max(r2, 2¹⁴)
   e     = floor(log₄ q)                      7 to 11
   qn    = q · 4^(11−e)                       in [2²², 2²⁴)
   idx   = qn[23:19]                          8 to 31
   f     = qn[18:7]
   yn    = clamp(horner(a_idx, b_idx, c_idx, f), 0, 2¹⁷ − 1)
   inv   = min(yn >> (e − 7), 65535)          1/ρ, unsigned Q5.11
   u_m   = sat_16((d_m · inv) >> 9)           d_m/r, m = x, y, z, Q1.14
   om    = min((2²⁴ − r2) >> 9, 32767)        1 − ρ², Q0.15
   s     = (om · om) >> 15                    (1 − ρ²)², Q0.15
   R_0   = s >> 1                             s, Q1.14
   R_m   = sat_16((s · u_m) >> 15)            s·d_m/r, Q1.14
   rr    = min((r2 · inv) >> 20, 32767)       ρ, Q0.15

Here ρ = r/4096 is the distance relative to the end of the table range
(r² = 2²⁴). Note that the switching weight falls to zero there and not at the
cutoff. The ROM is fitted by least squares to
2²⁷/√(idx·2¹⁹ + 128f + 64) over f in [0, 4096), sampled at 64 evenly spaced
points, and quantized as a = sat_12(round(A·2²⁴)), b = sat_22(round(B·2¹²)),
c = sat_26(round(C)). The model's generator (``model/gen_rom.py``) writes the
RTL's ROM, and the resulting rows are:

=====  =====  ======  ======    =====  =====  ======  ======
idx    a      b       c         idx    a      b       c
=====  =====  ======  ======    =====  =====  ======  ======
8      331    −4075   65534     20     37     −1035   41448
9      250    −3419   61786     21     32     −962    40450
10     195    −2921   58616     22     29     −898    39520
11     155    −2533   55888     23     26     −840    38651
12     126    −2224   53509     24     23     −788    37837
13     104    −1973   51410     25     21     −741    37073
14     87     −1766   49540     26     19     −699    36353
15     74     −1593   47860     27     18     −660    35673
16     63     −1446   46341     28     16     −625    35030
17     54     −1321   44957     29     15     −593    34421
18     47     −1212   43690     30     14     −564    33843
19     41     −1118   42525     31     12     −537    33292
=====  =====  ======  ======    =====  =====  ======  ======

Over every r² from 2¹⁴ to 2²⁴ − 1 the relative error of inv is below
5.5·10⁻⁴ (5.455·10⁻⁴ at r² = 16,775,296).

Embedding lane
~~~~~~~~~~~~~~

With (a, b, c) from table word (seg, channel) and t from the geometry stage:

::

   G   = sat_12(horner(a, b, c, t) >> 14)      Q1.10
   GD  = sat_12((((a·t) >> 11) + b) >> 12)     dG/dx = GD/32

Contraction and descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   D[c][k]  = wrap_24(D[c][k] + ((G_c · R_k) >> 12))   per kept neighbor
   Dout_v   = sat_16(D[c][k] >> 4)                      v = 4c + k

D starts at zero for every atom, so an atom with no kept neighbor sends a
descriptor of zeros. Beat b (0 to 3) of a descriptor carries Dout_v for
v = 8b to 8b + 7, value v at bits [16(v−8b)+15 : 16(v−8b)].

Fitting network
~~~~~~~~~~~~~~~

::

   x_i     = sat_8(Dout_i >> 5)                            i = 0..31
   h1_j    = (b1_j << 4) + Σ_i W1[j][i]·x_i                j = 0..15, fits 21 bits
   a1_j    = clamp(h1_j >> 7, 0, 127)
   m1_j    = (h1_j > 0) and (h1_j < 127 << 7)
   h2_j    = (b2_j << 4) + Σ_i W2[j][i]·a1_i               fits 21 bits
   a2_j    = clamp(h2_j >> 7, 0, 127)
   m2_j    = (h2_j > 0) and (h2_j < 127 << 7)
   e_raw   = (b3 << 4) + Σ_j w3_j·a2_j
   e_atom  = wrap_16(e_raw)
   g2_j    = m2_j ? w3_j : 0
   g1_i    = m1_i ? sat_16(Σ_j W2[j][i]·g2_j) : 0
   grad_i  = sat_16((Σ_j W1[j][i]·g1_j) >> 6)              returned to the partition

The masks follow the clamp, so a unit held at 0 or at 127 passes no gradient.
The atom energy takes e_raw without a final shift. The energy sum E_run is
wrap_32(E_run + e_atom) for every atom. In the ECO 2 revision e_atom is
sat_16(e_raw) instead, and a sticky flag is set whenever the saturation changes
the value.

Reverse pass
~~~~~~~~~~~~

For each kept neighbor, with the atom's gradient g, the neighbor's stored G and
GD, and the switching values recomputed from the stored displacement (the cutoff
is not applied again):

::

   A_c     = sat_18((Σ_k g[4c+k]·R_k) >> 14)                 c = 0..7
   B_k     = sat_18((Σ_c g[4c+k]·G_c) >> 10)                 k = 0..3
   P       = sat_24((Σ_c A_c·GD_c) >> 5)
   Bu      = sat_24((B_1·u_x + B_2·u_y + B_3·u_z) >> 14)
   radial  = sat_24(B_0 + Bu)
   T       = sat_24((P << 1) − ((om·radial) >> 13))
   sinv    = (s·inv) >> 15
   X       = sat_24(((rr·T) >> 15) − ((sinv·Bu) >> 11))
   F_m     = sat_21((((u_m·X) >> 14) + ((sinv·B_(m+1)) >> 11)) >> 2)

The partition sends (j, wrap_21(−F)) for every kept neighbor in the order in
which the kept records arrived, and then (i, wrap_21(Σ F)) once per atom. An
atom with no kept neighbor sends no pair record. The accumulator adds every
record as acc[a] = wrap_21(acc[a] + F) per component, so the final value does
not depend on the order of arrival.

Saturation and wrap points
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===========  ==============================================
Quantity           Width        Behavior at overflow
=================  ===========  ==============================================
inv, om, rr        16, 15, 15   clamped to the unsigned maximum
u, R_1..R_3        16           saturate
G, GD              12           saturate
D accumulator      24           wraps (cannot overflow with 64 neighbors)
Dout               16           saturates
x                  8            saturates
a1, a2             7            clamped to 0..127
e_atom             16           wraps (saturates in ECO 2)
E_run, E_frame     32           wrap
g1, grad           16           saturate
A, B               18           saturate
P, Bu, radial, T   24           saturate
X                  24           saturates
F                  21           saturates, then −F and Σ F wrap
accumulator        21           wraps
=================  ===========  ==============================================

Fitting network batch
---------------------

A pass of the fitting network serves up to four descriptors, one slot per
partition, and the slot's batch position is the partition number. The weights
are read once forward and once backward per pass for the whole batch, so a pass
lasts 208 cycles whatever its size.

=================================  ===============================================
Event                              Time
=================================  ===============================================
``desc_credit`` pulse to the       70 cycles into the pass, once the pass has read
partition                          the slot's inputs
gradient beats 0 to 3              in order as they are ready, 16 cycles apart,
                                   ``grad_first`` on beat 0
next pass                          right after the last cycle of the pass, when
                                   any slot is full
=================================  ===============================================

Because the credit comes once the inputs are read, a partition can load its next
descriptor while the pass finishes, and that descriptor is served by the next
pass. A partition that sends on every credit is therefore served in every pass,
and it can have two descriptors without a gradient at a time, one in the running
pass and one in the slot. The partition takes gradient beats whenever they come.
From the first beat of a descriptor to the last beat of its gradient the network
takes at most two passes plus the four beats, 422 cycles.

One neighbor per cycle needs the lanes of four partitions to take at least one
pass per four atoms, that is 4N ≥ 208, or N ≥ 52 neighbors per atom. With fewer
neighbors the engine accepts about 4N records per 208 cycles, so atoms of 40
neighbors give about 769 per 1,000 cycles. The rate target therefore holds from
about 52 neighbors per atom, not below.

A batch of eight, two slots per partition, would hold full rate down to 26
neighbors per atom. It was built and synthesized, and the fitting network alone
came to 61,204 cells and 11,460 registers, against 29,473 cells and 5,384
registers for the batch of four. The larger network alone is more than three
times the original estimate of 17,000 cells for the whole top, so the batch of
four is kept.

Budgets
-------

============================================  ==================================================
Item                                          Budget
============================================  ==================================================
record accepted at ``nbr_*`` to first G at    18 cycles, with an empty queue, a free lane and
the contraction array                         no bank conflict
bank grant and winning address                decided and at the macro's ``addr_in`` in the
                                              same cycle
fitting-network pass                          at most 208 cycles for up to four descriptors
descriptor to returned gradient               at most two passes plus 8 cycles (424 cycles),
                                              from the descriptor's last beat to the
                                              gradient's last beat
sustained rate (``neighbors_per_kcycle``)     at least 950 per 1,000 cycles
force accumulator                             one update per bank per cycle
SLVT share                                    at most 25% of cells at each level
============================================  ==================================================

The pass of the present RTL takes 208 cycles. From the first beat of a
descriptor to the last beat of its gradient the unit testbench measured at
most 420 cycles.

A record takes 15 cycles from acceptance at the top's ``nbr_*`` port to its
first G at the contraction array:

=========================================================  ======
Stage                                                      Cycles
=========================================================  ======
top port register                                          1
dispatcher input buffer                                    1
dispatcher stage and dispatcher output register            2
partition input register                                   1
queue head                                                 1
geometry                                                   2
lane issue                                                 1
table request, with grant and address at the macro         1
read data                                                  1
lane stages to G                                           4
total                                                      15
=========================================================  ======

The switching unit takes 9 cycles and runs beside the lane's table access. The
reverse unit takes one neighbor per 4 cycles, and its first pair record follows
the last gradient beat by about 35 cycles.

The sustained rate is counted in the workload run, a frame of 512 atoms with 64
neighbors each at random distances, sent whole one atom after another at one
record a cycle. If R records are accepted from cycle c₁ (the first) to cycle c₂
(the last), the figure is 1000·R / (c₂ − c₁ + 1). Without conflicts two lanes
give one neighbor per four cycles per partition and one per cycle for the
engine. A bank conflict stalls the losing lane for one cycle, and the two lanes
then walk the banks out of phase until one of them starts a new neighbor. With
random distances about 3% of the rate is lost to conflicts (968.6 neighbors
per kcycle in the workload run). With a conflict at nearly every neighbor
start, as in the ``conflict`` run, the port rate falls to 916.5.

The whole-frame rate counts from the first record accepted to the last force
record sent, so it includes the drain. After the last record the tail is the
last atom in the lanes (4N), one descriptor-to-gradient time, the reverse pass
(4N), the dispatcher's hold-off and the 512-cycle drain sweep. The workload run
prints both figures.

Outstanding atoms
~~~~~~~~~~~~~~~~~

An atom is outstanding from the cycle its partition sends the descriptor until
the reverse unit has finished it. Its buffer entries stay allocated all that
time. A partition sends a descriptor only while fewer than three of its atoms
are outstanding (``OUTSTANDING_LIMIT`` = 3), and the reverse unit holds three
gradient slots, so every returned gradient has a slot.

From descriptor to reverse done an atom takes about 625 cycles on average in
the workload run, while the lanes finish a 64-neighbor atom every 256 cycles.
About 2.5 atoms per partition are therefore outstanding in steady state. With a
limit of two the lanes finish the next atoms but cannot send them, and the
neighbor buffer fills behind them. With three, the buffer holds three
outstanding atoms and the one in the lanes, 4 × 64 = 256 entries at most, which
is its size. The buffer is then the next limit, and a higher outstanding limit
gains nothing at 64 neighbors.

Frames and the drain
--------------------

A frame ends with the host's drain command, which sends every atom's force and
clears the accumulator. How open atoms, a held first record, the frame's energy
and the sweep interact, and what the builder and the host must do, is given with
the ports in "Logrunner-NNP interfaces", section Frames and the drain.

Clocks, resets and modes
------------------------

============  ==========  =====================  ===============  ================================
Clock         Port        Period, func           Period, shift    Domain
============  ==========  =====================  ===============  ================================
core clock    core_clk    937 ps (1.067 GHz)     10 ns            everything but the AHB-Lite slave
fabric clock  fab_clk     2.5 ns (400 MHz)       10 ns            AHB-Lite slave, its bridge half
============  ==========  =====================  ===============  ================================

The core clock is the LPDDR5X-8533 controller clock that paces the builder. The
two clocks are asynchronous. Each clock may run at its func period or slower,
at any ratio to the other. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both, in both modes, with a 5% OCV derate at the slow corner (SS,
0.63 V, 100 °C). Hold is checked at SS and FF. Only the bridge crosses between
the domains, by a request and acknowledge handshake in which each control bit
passes a two-flop synchronizer and the payload is held stable from request to
acknowledge. The payload paths must therefore arrive within one period of the
receiving clock, and they are constrained that way rather than cut.

``core_rst_n`` and ``fab_rst_n`` are asynchronous active-low inputs. Each passes
a two-flop reset synchronizer in its own domain and is then used as a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous reset.
Assertion and release both take two clock edges, so the clock must run during
reset. In the core domain every unit of the top and every partition link has a
register copy of the synchronized reset next to its loads, so all registers of
the top see the reset one cycle after the synchronizer, at once. A partition
receives its link's copy and registers it once more, so it leaves reset one
cycle after the top.

A core reset alone does the following:

* clears every core register, in the top and in all four partitions, which
  drops every record, descriptor, gradient and pair force in flight, and
  includes the contraction array's accumulators and the low-half staging
  registers of the tables and weights,
* drives ``nbr_ready`` and ``force_valid`` low at the fourth clock edge after
  ``core_rst_n`` falls (two in the synchronizer, one in the unit's reset copy and
  one in the output register),
* then runs a clear sweep that writes zero to all 512 accumulator entries in
  128 cycles, four banks at once, with ``nbr_ready`` low until it ends,
* keeps the tables and weights, which are in macros,
* returns CTRL.enable to 0, so ``nbr_ready`` stays low until the host enables the
  engine again, CUTOFF to 0xFFFFFF, and FRAME, the counters, ENERGY_RUN,
  ENERGY_FRAME and the sticky flags to 0.

While the core is in reset or clearing, every AHB-Lite access gets an ERROR
response, so the fabric side never waits on a domain in reset. An access whose
answer reaches the slave by the second ``fab_clk`` edge after ``core_rst_n``
falls completes with that answer. Every other access in flight ends with ERROR.

A fabric reset alone resets the AHB-Lite slave and its half of the bridge. The
core side finishes a request that it had already accepted and drops its
acknowledge. The first access after a fabric reset is served, even one whose
address phase is at the first ``fab_clk`` edge after ``fab_rst_n`` rises.
Neighbor processing, force output and the drain go on, and no register changes
except by that request.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is 0.
In ``shift`` both run at 10 ns and ``scan_en`` is 1. Capture uses the ``func``
constraints.

Timing between the levels
-------------------------

Every partition port is registered inside the partition, and every top-side
partner is a register, so a path between the levels is one wire with a buffer
chain. Such a path gets 40% of the period on each side and the remaining 20% for
the clocks:

=============================================  ==========
Share of 937 ps                                Budget
=============================================  ==========
partition side (port to register, or clock     374.8 ps
to port)
top side                                       374.8 ps
setup uncertainty                              30 ps
5% derate on unshared clock branches, at up    25 ps
to 250 ps of insertion on each side
spread of port registers around the mean       60 ps
arrival (±30 ps at each end)
clock mismatch between the levels              72.4 ps
total                                          937 ps
=============================================  ==========

The budgets count from the mean clock arrival at the port registers, so
insertion delay does not enter them. The port registers of each level sit on
leaf nets of their own next to the pins, within 30 ps of that mean. The
partition's constraints give every port an input or output delay of 60% of the
period, 0.6 × 937 = 562.2 ps, and the 30 ps setup uncertainty comes on top. The
partition therefore keeps 937 − 562.2 − 30 = 344.8 ps for its own logic at each
port, which is 30 ps less than its share above.

The top-level ports carry the requirements' budgets:

==========  ==============  ============  ==========================================
Ports       Clock           Delay         Left inside, after 30 ps uncertainty
==========  ==============  ============  ==========================================
nbr_*       core_clk        375 ps in     532 ps from pin to input register,
            and out                       and from clock to ``nbr_ready``
force_*     core_clk        470 ps in     437 ps from clock to pin, and from
            and out                       ``force_ready`` to its register
ahb_*       fab_clk         1.0 ns in     1.47 ns each way
            and out
==========  ==============  ============  ==========================================

Floorplan
---------

The sizes below rest on the measured cell areas of the placement runs at the
RTL of the timing fixes. Utilization is the standard-cell area over the core
less the macros, and the target is 46% at the partition.

Average cell area
~~~~~~~~~~~~~~~~~

Before the first synthesis the plan assumed 0.16 µm² per cell, from the mean of
22 common ASAP7 cells at their smallest drive (0.0948 µm²) and a quarter of the
cells as scan flip-flops (SDFHx1, 0.3645 µm²). The first synthesis of the
partition gives 12,630.4 µm² of standard cells for 83,499 cells, 0.151 µm² per
cell, with registers as 22% of the cells. Scan swap, taps and repair then
raise the area to 14,727.2 µm² after placement.

Partition
~~~~~~~~~

The width of the partition is set by its row of macros from west to east. The
row holds the neighbor buffer (two columns of 33.25 µm across a 30 µm buffer
channel), a 20 µm strip for the contraction array and the reverse unit, the
table cluster (two columns of 16.72 µm across a 30 µm crossbar channel), and a
30 µm strip for the ingress, geometry and switching logic at the pin edge. That
makes the core 209.94 µm wide, or 209.952 µm on the 0.432 µm grid. The core is
inset 2.16 µm from the outline, and the outline is rounded up to 0.432 µm in x
and 2.16 µm in y (sites, rows and the M4 and M5 tracks), so that mirrored copies
stay on grid at the top. The height follows from the cell area, as
(cell area / 0.46 + 9,033.4 µm²) / 209.952 µm.

====================================  ==============================================
Item                                  Value (partition placement run 6)
====================================  ==============================================
cell area after placement             14,727.2 µm²
cell region at 46%                    14,727.2 / 0.46 = 32,016 µm²
macros                                4 × 702.24 + 4 × 1,556.1 = 9,033.4 µm²
core height                           (32,016 + 9,033.4) / 209.952 = 195.52 µm
core, on the row grid                 209.952 × 196.56 µm
outline                               214.272 × 200.880 µm, 43,043 µm²
utilization                           14,727.2 / (41,268.2 − 9,033.4) = 45.7%
====================================  ==============================================

The row grid rounds the height up by about 1 µm, so utilization reads 45.7%
rather than 46%.

The specification's 46% is this floorplan figure: standard-cell area over the
core less the macros, on the placed design before the clock tree, because that
is the figure that sized the outline. It must lie within 46.0 ± 0.5%. The
clock tree, hold repair and the port buffers add cells after that, so the
routed figure is higher and is reported beside it without a limit. The
floorplan check reads 45.8% on the placement of partition-route 5 and 48.8%
on its routed layout. The cell area, not the buffer columns (97.92 µm), sets the
height, because the partition came out near three times its first estimate.

The four neighbor-buffer macros stand in two columns of two at the west edge,
centered in height. The west column is placed MY and the east column R0, so that
both pin edges face the 30 µm buffer channel, which holds the buffer's write
staging and read registers. The four table banks form a 2×2 cluster in the
northeast, beside the 30 µm pin-side strip, with the west pair MY and the east
pair R0, so that all four pin edges face the crossbar channel. That channel
holds the lanes, the bank arbiter and the crossbar. The contraction array and
the reverse unit lie in the strip between the buffer and the cluster. Macros are
placed R0 or MY only and never turned by 90 degrees, because their pins are on
one vertical side. Rows are cut 5.4 µm either side of a macro and 2.16 µm above
and below it, which leaves room for the escape routes and the input buffers of
each macro.

Every signal pin of the partition is on its east edge in R0, on M4, at least
two tracks apart. The ``nbr_*`` and ``cfg_*`` pins face the table cluster in the
north, ``core_clk``, ``core_rst_n`` and ``scan_*`` sit in the middle, and
``desc_*``, ``grad_*`` and ``pair_*`` lie to the south, facing the contraction
array and the reverse unit.

==========  =========================================================  =====
Group       Ports                                                      Pins
==========  =========================================================  =====
nbr         valid, data[63:0], credit                                  66
desc        valid, data[127:0], atom[8:0], first, credit               140
grad        valid, data[127:0], first                                  130
pair        valid, data[71:0], credit                                  74
cfg         valid, write, addr[11:0], wdata[31:0], rvalid,             81
            rdata[31:0], idle, overflow
scan        scan_en, scan_in[3:0], scan_out[3:0]                       9
clock       core_clk, core_rst_n                                       2
total       east edge                                                  502
==========  =========================================================  =====

Top and the L outline
~~~~~~~~~~~~~~~~~~~~~

The outline is an L around the tile's mesh router, which fills the northeast
notch. The partitions stand in two columns either side of a vertical spine of
top-level logic and abut north to south. The corner region fills the south arm
under the notch:

::

   north   P0 (u_part0, R0) | spine | P1 (u_part1, MY) | notch (mesh router)
                                                       + inner corner
   south   P2 (u_part2, R0) | spine | P3 (u_part3, R0) | corner region

P0, P1 and P2 face the spine with their pin edges, and P3 faces the corner
region. The spine holds the top's registers that face the ports of P0, P1 and
P2, the repeaters on the long nets, and at its south end the AHB-Lite slave.
P3's link registers stand at the corner region's west edge. P3 was first
placed MY like P1, and then all of its links crossed P3 itself on M6 between
the spine and the corner region, where its partner logic stands. The corner region holds the
dispatcher, the fitting network and its weight macro, the force accumulator and
its four macros, the control registers and the core half of the bridge. It is
as high as a partition, and wide enough to hold the top's synthesized cell area,
grown by 6% for taps and repair, at 50% utilization, plus the five macros. The
spine's room is left as spare.

======================================  ==============================================
Item                                    Value (engine placement run 8)
======================================  ==============================================
spine width                             11.664 µm (at most 12 µm)
top core inset from the die edge        2.16 µm
partition outline                       214.272 × 200.880 µm
corner region                           92.448 × 200.880 µm
die width                               2.16 + 2 × 214.272 + 11.664 + 92.448 + 2.16
                                        = 536.976 µm
die height                              2.16 + 2 × 200.880 + 2.16 = 406.080 µm
notch                                   94.608 × 203.040 µm, from x = 442.368,
                                        y = 203.040 to the northeast corner
die area                                198,846 µm², of which 172,172 µm² is
                                        partitions
top cell area after placement           8,983.9 µm², 41% of the spine and corner
                                        region less 1,484.7 µm² of macros
======================================  ==============================================

The spine width is a multiple of the same 0.432 µm grid as the partition
outlines. Partition origins (lower left, µm) are P2 (2.16, 2.16), P0
(2.16, 203.04), P3 (228.096, 2.16) and P1 (228.096, 203.04). The spine runs
from x = 216.432 to 228.096. The inner corner is the corner region's northwest
corner, at (442.368, 203.040) on the die. All these figures follow the
partition outline and will change with it until RTL freeze.

The spine is as wide as the limit allows because of the port registers. In the
placement runs 1,616 registers that face exactly one partition pin are held at
their pins and legalized into the spine. The traffic between the spine and the
corner region crosses P3 on M6 and M7. Global routing gets half the M6 tracks
over the partitions, so that these wires spread over the partition's height
instead of packing onto adjacent tracks, where their coupling broke the slew
limit (run record "Engine clock trees and routing"). The top drives the data that every
partition receives alike (the record data and the load bus) from one source into
per-partition registers in the spine. The gradient cannot be shared, because the
descriptor-to-gradient budget needs the four partitions' gradients at once.

Engine placement run 7 was routed globally as a probe. 127 gcell edges exceed
the adjusted capacity, by 140 tracks in all and within the raw capacity: 99 at
the inner corner, where the force wires come down from the notch's west edge and
meet the clock and neighbor wires, 22 elsewhere in the corner region, 3 in the
spine and 3 elsewhere. The spine is not congested at that stage, and detailed
routing has not been run.

Top-level pins
~~~~~~~~~~~~~~

=====================  ==================================================  ======  =====
Edge                   Ports                                               Layer   Pins
=====================  ==================================================  ======  =====
notch, south edge,     nbr_valid, nbr_data[63:0], nbr_ready, core_clk,     M5      68
next to the corner     core_rst_n
notch, west edge,      force_valid, force_data[79:0], force_ready          M6      82
next to the corner
west, on P2's part     ahb_* (90), fab_clk, fab_rst_n                      M6      92
south, under the       scan_en, scan_in[16:0], scan_out[16:0]              M7      35
spine
total                                                                              277
=====================  ==================================================  ======  =====

The AHB-Lite pins use M6 because their nets cross P2 on M6 and M7 to the slave
at the spine's south end. The neighbor and force pins start 4 µm from the inner
corner at a pitch of 0.576 µm, so they take about 42 µm of the notch's 94.6 µm
south edge and 51 µm of its 203 µm west edge.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and the top on M1 to M7. The top's nets cross the
partitions on M6 and M7 only.

=========  =============================================================================
Level      Grid
=========  =============================================================================
partition  M1 and M2 rails on every row, M5 straps of 0.12 µm as VDD and VSS pairs every
           5.4 µm over the whole partition, including the macros, whose M4 supply stripes
           they join. The M5 straps are the partition's supply pins.
top        the same rails and M5 straps in its own rows, M6 straps of 0.288 µm as pairs
           every 10.8 µm and M7 straps of 0.288 µm as pairs every 10.8 µm over the whole
           L, one more M5 and M7 pair at the core's east edge, and three more M6 pairs
           1.08 µm apart across the middle of each partition row. The M6 straps cross
           every partition M5 strap and join it by vias. The M7 straps are the top's
           supply pins.
=========  =============================================================================

The static IR-drop limit is 3% of the supply per rail. The drops of the two
levels add, because a partition's current flows through the top's grid before
it reaches the partition's pins, so the limit is shared as 1.2% for the
partition (from its M5 pins to its cells) and 1.8% for the top (from its M7 pins
to the partition pins and its own cells). At 0.63 V that is 7.56 mV and
11.34 mV per rail. The split first stood at 1.5% each. It moved because the
partition read 0.91% on partition-route 5 with room to spare, while the top
needs the M6 tracks over the partitions for both its grid and the crossing
wires, so a denser top grid would cost crossing tracks. The macro loads are 18 mW per partition and 79.5 mW for the whole
engine, about 126 mA at 0.63 V before the standard cells. The M6 pitch of
10.8 µm, twice the platform's usual one, leaves M6 tracks for the crossing
above. The regular pitch left the last M5 pair 4.9 µm and the last M7 pair
about 9 µm short of the core's east edge, where the first IR run read 15 mV in
the corner region, so one more pair of each closes that edge
(run record "Engine static IR drop").

The sign-off's drop analysis takes a partition's current in at the middle of
each of its M5 supply pins, and an SRAM's at the middle of each M4 supply
stripe. On the regular grid those points lay up to 4.3 µm of M5 from the
nearest via, and the top read 3.5% at the middle of P3. The three M6 pairs
across each partition row's middle bring a via within 0.6 µm of every such
point. Each accumulator bank is placed so that two VDD and two VSS M5 straps
cross it, which halved the drop of the two outer banks, since one pair had
crossed each of them.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the notch's south edge next to the inner corner. The top's
tree feeds the four partition clock pins, its own registers and its macros. It
reaches each partition's clock pin early by the insertion delay that the
partition's timing view reports, so that registers on both sides of a boundary
see the same edge. The clock tree is frozen with the netlist, and each level's
insertion delay and skew are recorded. ``fab_clk`` enters on the west edge beside
the AHB-Lite pins and has a small tree of its own at the spine's south end.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every functional register is a scan register. Each partition has four chains. The
top has 16 core chains, each of which runs through a segment of the top's core
registers and then one partition chain (chains 4p to 4p + 3 end in partition p),
and one fabric chain (``scan_in[16]`` to ``scan_out[16]``). No chain crosses a clock
domain, and none ends on the first stage of a synchronizer. The chains are
stitched by location after the first global placement. ``scan_en`` is buffered as
a tree.

Register groups that share a load enable are clocked through ``clock_gate``, an
ICG wrapper whose test enable is ``scan_en``, so that every gated clock runs in
shift.

Room for the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~

======  ============================================  ==================  ======================
Change  Place                                         Limit               Room (estimate)
======  ============================================  ==================  ======================
ECO 1   partition, beside the bank arbiter in the     250 cells, 40 µm²   8.64 × 6.48 µm, 56 µm²
        middle of the crossbar channel
ECO 2   top, next to the fitting network's output     400 cells, 64 µm²   10.8 × 8.64 µm, 93 µm²
        stage in the corner region
======  ============================================  ==================  ======================

Each room is a soft placement blockage. It keeps the base placement out, while
repair buffers and the change itself may use it, and it holds the limit's cell
area at 0.16 µm² per cell with room to legalize. New flops join existing clock
leaves and scan chains.

Status
------

RTL freeze is declared at the commit that adds this paragraph. The RTL of
both levels is the RTL that the routed layouts partition-route 5 and
engine-route 5 were built from, with the dispatcher's port register of commit
3457365. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The routed layouts set the outline at the freeze, and the floorplan table above
gives the placement runs' figures that led to it:

======================================  ==============================================
Item                                    Value at RTL freeze
======================================  ==============================================
partition die                           214.272 × 203.040 µm (43,505.8 µm²)
top die (bounding rectangle)            544.320 × 410.400 µm (223,388.9 µm²), the
                                        figure ``die_area_um2`` of the sign-off
notch (mesh router)                     97.632 × 205.200 µm at the northeast corner,
                                        from x = 446.688, y = 205.200
area of the L                           203,354.8 µm²
inner corner                            (446.688, 205.200) on the die
======================================  ==============================================

The outline can join the limits as a goal of at most 223,388.9 µm² on
``die_area_um2`` for the top and 43,505.8 µm² for the partition.

The bench figures come from the engine testbench under Verilator at commit
6872e79, where all 12 runs pass from zero, all-ones and three random register
start states, and again after the dispatcher's port register (commit 3457365)
from zero and one random start. The timing figures come from placement at the slow corner with
OCV, uncertainty and ideal clocks, on the RTL of commit abe57ec, and have not
been repeated at 6872e79.

================================================  ==============  ==========================================
Item                                              Target          Measured
================================================  ==============  ==========================================
partition cells at LANES = 2 and 3                nearer 30,000   83,499 and 93,405 (first synthesis)
partition standard-cell area, average cell        —               12,630.4 µm², 0.151 µm² (first synthesis)
top cells of its own                              17,000,         46,680 (first synthesis)
                                                  corrected
                                                  to 47,000
partition utilization after placement             46%             45.7% (partition placement run 6)
partition outline                                 —               214.272 × 200.880 µm (run 6)
die outline and area                              —               536.976 × 406.080 µm with a
                                                                  94.608 × 203.040 µm notch, 198,846 µm²
                                                                  (engine placement run 8)
SLVT share, partition and top                     ≤ 25%           0%, synthesis uses LVT and RVT only
insertion delay and skew, partition and top       —               313 ps and 34 ps, 534 ps and 63 ps (SS,
                                                                  sign-off, partition-route 5 and
                                                                  engine-route 12)
port register spread around the mean arrival      ±30 ps          22.0 ps and 21.7 ps (same runs)
worst setup slack at placement, partition         ≥ −47 ps        −43.3 ps (partition placement run 6)
worst setup slack at placement, top               ≥ −47 ps        −26.7 ps on functional paths, −221.4 ps
                                                                  with the scan ports
worst setup slack after routing                   ≥ 0             +26.1 ps and +7.6 ps (same runs)
static IR drop, partition and top                 ≤ 1.2%, ≤ 1.8%  0.913% and 0.718% (partition sign-off);
                                                                  1.518% and 1.529% on VDD and VSS (top,
                                                                  own check ir-engine, engine-route 12)
spine congestion                                  —               3 gcell edges over the adjusted capacity
                                                                  (engine placement run 7, global route)
fitting-network pass                              ≤ 208 cycles    208 cycles (fitting-network unit bench)
descriptor (first beat) to last gradient beat     ≤ 424 cycles    422 cycles (fitting-network unit bench)
neighbors_per_kcycle, workload run                ≥ 950           968.6
whole-frame rate with drain                       —               927.9
rate at 52 neighbors per atom (small_atoms run)   ≥ 950           970.3
latency, record to first G                        ≤ 18 cycles     15 cycles (``make bench-budget``)
single record to first force record (latency      ≤ 531 cycles    297 to 300 cycles
run)
================================================  ==============  ==========================================

The top's worst paths with the scan ports run from a partition's ``scan_out``
through the top to its own ``scan_out`` port, and from ``scan_in`` to the first
scan input of a chain. The layout flow times them at the core period in the
``func`` mode. They belong to the ``shift`` mode, and the ``func`` constraints
do not yet exclude them.

A drain written while a drain runs is checked in the ``multiframe`` run, a
drain with CTRL.enable at 0 in ``tiny``, high-half writes without their low
half (tables and weights, also right after a reset) in ``busy_access``, and
atom energies that leave 16 bits in both directions, from the ``energy``
case, in ``edge``. The ``latency`` run accepts records in the very cycle the
drain bit is set and the cycle after, and checks that the next new-atom
record is held until the sweep ends. A bank monitor on each partition's
crossbar (``make bench-banks``) counts the conflicts and checks the grant, the
winning address and the held request in the ``bank0``, ``edge``, ``workload``
and ``conflict`` runs, and the crossbar's own bench forces conflicts directly.
That bench stops if a port of the crossbar is left open, and in the ECO
revision it holds the core reset for 4 cycles in the middle of its random
traffic and checks that lane 0 leads after it.
The ``conflict`` case gives each neighbor a segment whose first bank is the
one that the other lane asks for in that cycle, so the lanes meet at every
neighbor start. Which lane lost the last conflict decides where the lanes
stand, so the case generator follows a cycle model of both lanes and the
arbiter, and the ECO revision takes the run from its own case
(``conflict_alternating``). The run must see at least 500 conflicts in every
partition (720 in the base revision, 767 in the ECO revision, against about
2,000 in the 32,768-record workload). The old stimulus, with every neighbor in
one segment, stays in as ``lanes_apart``, where the lanes stay one bank apart
and the monitor expects no conflict. The ``ctrl_drain`` run writes
CTRL twice while a sweep runs, once with the drain bit and once without, and
changes enable and the table select each time. It checks the sweep's force
records, the CTRL readback, and that the next frame waits for the enable. The
``drain_open`` run writes the drain with CTRL.enable at 0 while the frame's
last atom is half sent, and checks that no record is taken and no sweep
starts for 2,000 cycles after the other atoms, and that the forces match the
model with the whole atom in the old frame once the engine is enabled again.
The ``drain_edge`` run has a one-record atom accepted at each edge from two
before to two after the one that sets the drain bit, on an idle engine, and
checks both drains and both ENERGY_FRAME values against the model. The
sign-off bench takes at most twelve runs, so these three run in ``make
bench-control`` on the engine testbench alone, and ``lanes_apart`` runs only
under the bank monitor.
ENERGY_RUN's wrap at 32 bits needs more than 65,536 full-scale atoms, so the
``energy_wrap`` run forces the sum to a start just short of the wrap before
each frame (upward and downward through 2³¹, and through 2³² as an unsigned
carry) and compares ENERGY_RUN and ENERGY_FRAME with the model. It forces a
register by its name in the RTL, so it runs in a wrapper bench of its own
(``make bench-wrap``) and not in the sign-off bench, which also runs on
netlists.
