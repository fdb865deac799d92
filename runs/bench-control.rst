Control runs
============

Four engine bench runs cover the special cases of "Logrunner-NNP
interfaces" that no run had reached: a CTRL write while a drain runs, a
drain written with CTRL.enable at 0 while an atom is open, ENERGY_RUN's wrap
at 32 bits, and an atom accepted at the drain edge (below). Each compares the force
records, ENERGY_RUN, ENERGY_FRAME and FRAME with the model, as the other runs
do.

``ctrl_drain`` and ``drain_open`` use only the engine's ports, but the
sign-off bench takes at most twelve runs, so they run in ``make
bench-control`` on the engine testbench alone. They read the case ``control``, two frames of 8 atoms in
segments 0 to 7, each ending on an atom of 24 records. ``energy_wrap`` forces
the sum's register by name, so it runs in its own wrapper bench through
``make bench-wrap``, on the case ``energy_wrap``. Each of its four frames
starts from a preset that the model picked from both revisions' frame
energies, half a frame short of the point it crosses: 2³¹ upward in frames 0
and 1, −2³¹ downward in frame 2, and 2³² as an unsigned carry in frame 3. Frames 1 and 2
saturate atoms in the ECO 2 revision. Both cases are written by the case
generator, which presets the model's E_run for the second one.

To run them::

   make bench-control CB=/tmp/checks THREADS=4 CHECK_CPUS=8-11
   make bench-wrap CB=/tmp/checks THREADS=4 CHECK_CPUS=8-11
   make bench-wrap BENCH_ROOT=<ECO tree> CB=/tmp/checks-eco THREADS=4 CHECK_CPUS=8-11

Results
-------

The ECO tree was the working tree with the four ECO patches applied with
``patch -p1 --fuzz=0``. Every patch applied without a change, with line
offsets only. Each run used seed 1.

=============  ========  =========  ======================================================
Run            Revision  Result     Lines from the log
=============  ========  =========  ======================================================
ctrl_drain     base      BENCH      ``CTRL written with drain 1, enable 0, table select 1
                         PASS       after 6 force records``, ``CTRL written with drain 0,
                                    enable 1, table select 2 after 72 force records``,
                                    ``drain 0: 512 force records, 0 mismatches``
ctrl_drain     ECO       BENCH      same lines, 14,916 cycles
                         PASS
drain_open     base      BENCH      ``2000 cycles after the other atoms: CTRL.drain 1, no
                         PASS       sweep, 12 records offered and not taken``,
                                    ``drain 0: 512 force records, 0 mismatches``
drain_open     ECO       BENCH      same lines, 15,511 cycles
                         PASS
energy_wrap    base      BENCH      ``ENERGY_RUN forced to 0x7fff9684 (2147456644) in the
                         PASS       register block, and released``, ``wrap frame 1:
                                    ENERGY_RUN from 0x7fff9684 (2147456644) to 0x8000697c
                                    (-2147456644) over 3 atoms``
energy_wrap    ECO       BENCH      ``wrap frame 1: ENERGY_RUN from 0x7fff9684 (2147456644)
                         PASS       to 0x8000d5c7 (-2147428921) over 3 atoms``
=============  ========  =========  ======================================================

The ECO 2 revision adds the saturated atom energy, 32767, where the base
revision adds the wrapped one, and the sum wraps in both. Frames 0 and 3
saturate no atom and read the same in both revisions. The ECO bench also
checked STATUS[4] after each frame.

The runs ``multiframe``, ``tiny``, ``busy_access``, ``edge`` and ``workload``
passed again in both revisions after the change (``BENCH PASS``, seed 1).

Fault runs
----------

Each run was seen to fail once, on a copy of the RTL with one small fault.
The RTL itself was not changed.

==============  =====================================================  ====================================================
Run             Fault in the copy                                      First failing lines
==============  =====================================================  ====================================================
ctrl_drain      a CTRL write sets enable and the table select only     ``CTRL reads 0x00000003 during the sweep, expected
                while CTRL.drain is 0                                  drain 1, enable 0, table select 1``, ``BENCH FAIL
                                                                       ctrl_drain: 4 errors``
drain_open      the dispatcher takes records with CTRL.enable at 0     ``512 force records before the engine was enabled
                while a drain waits for an open atom                   again``, ``12 records accepted with CTRL.enable at
                                                                       0``, ``BENCH FAIL drain_open: 6 errors``
energy_wrap     the high half of ENERGY_RUN holds at 0x7FFF instead    ``ENERGY_RUN before drain 0 reads 0x7fffa15d,
                of wrapping                                            expected 0x8000a15d``, ``BENCH FAIL energy_wrap:
                                                                       4 errors``
==============  =====================================================  ====================================================

``+test=energy_wrap`` on the sign-off bench, without the wrapper, fails with
``no wrapper bench served the ENERGY_RUN preset, so this run cannot go on``.

The sign-off bench, built with Verilator 5.046 (``--binary --timing``) on the
base RTL, also printed ``BENCH PASS`` for ``ctrl_drain`` and ``drain_open``.

Not checked
-----------

The new runs were not run on netlists, nor with any seed but 1. Since they
are not sign-off bench runs, the sign-off's mutant and gate-level checks do
not repeat them. ``make own-checks`` runs them in both revisions.

Atom at the drain edge
----------------------

``drain_edge`` covers step 1 of "Frames and the drain": a record accepted up
to and including the cycle after the drain bit is set belongs to the old
frame. Call B the core_clk edge that sets CTRL.drain. Each trial sends a frame
of three one-record atoms, waits until the engine is idle and 300 cycles more
(one more in each trial, to move the clocks' phase), writes CTRL = 0x3, and
has a one-record atom (i = 417, j = 388) accepted near B. Up to B+1 the first
drain must equal frame 2 of the case ``drain_edge`` (all four atoms) and the
second must be all zero with ENERGY_FRAME 0. From B+2 on the atom is held, so
the drains must equal frames 0 and 1. Every force record of both drains and
both ENERGY_FRAME values are compared with the model.

The bench finds B at the port. With an idle engine and every atom closed,
``nbr_ready`` is first sampled low at B+3 wherever the record falls from B−2
to B+2. That rule was checked against the RTL's drain register in every trial
of a development run. The run reads only the ports. The write reaches the
core 5 or 6 cycles after its address phase, depending on the phase of the two
clocks, so each trial is classified by the offset it measured. Trials go on
until every offset from B−2 to B+2 has run, and the run is fatal if one has
not run after 24 trials. B+3 cannot be reached, because ``nbr_ready`` is low
at that edge.

Before the mend the sweep could start at the edge after the bit was set,
from the idle flag that stood before it, while the record was still in the
dispatcher. Its pair forces then reached the accumulator during the sweep.
The mend (commit ``6f947da``) starts the sweep only once the bit has been
seen for a cycle, so that it reads the idle flag after the restart of the
settle count.

To run it::

   make bench-control CONTROL_RUNS=drain_edge CB=/tmp/checks THREADS=2 CHECK_CPUS=12-13
   make bench-control CONTROL_RUNS=drain_edge BENCH_ROOT=<ECO tree> CB=/tmp/checks-eco THREADS=2 CHECK_CPUS=12-13

Each run used seed 1 and took 3 to 5 s. The runs before the mend are on
commit ``92482b7``, those after it on ``6f947da``. The ECO tree was built
with ``make eco-tree`` from each of them, and all four ECO patches applied
unchanged with ``--fuzz=0``. Both revisions printed the same trial lines.

======  =============================  ====================================
Offset  Before the mend (8 trials)     After the mend (7 trials)
======  =============================  ====================================
B−2     1 trial, pass                  2 trials, pass
B−1     1 trial, fail                  1 trial, pass
B       1 trial, fail                  2 trials, pass
B+1     4 trials, each fails           1 trial, pass
B+2     1 trial, pass                  1 trial, pass
======  =============================  ====================================

Each failing trial showed the fault as described. The first drain lacked
both of the atom's forces and its ENERGY_FRAME held the three atoms alone. The
pair forces landed on atoms 280, 281, 284 or 285, the entries that the sweep
was passing, in the first drain, the second or both. The second ENERGY_FRAME
held the atom's energy (−128) instead of 0. Lines from the log before the
mend::

   trial 1: drain bit 5 cycles after the write's address phase, atom accepted 4 cycles after it, at B-1, expected in drain 2
   ERROR (drain 2): record 285: last 0 frame 2 atom 285 f=(1369,3683,2007), expected last 0 frame 2 atom 285 f=(0,0,0)
   ERROR (drain 2): record 388: last 0 frame 2 atom 388 f=(0,0,0), expected last 0 frame 2 atom 388 f=(-1369,-3683,-2007)
   ERROR (drain 2): record 417: last 0 frame 2 atom 417 f=(0,0,0), expected last 0 frame 2 atom 417 f=(1369,3683,2007)
   ERROR (drain 2): ENERGY_FRAME of frame 2 reads 0x00000028, expected 0xffffffa8 (mask 0xffffffff)
   ERROR (drain 3): record 280: last 0 frame 3 atom 280 f=(-1369,-3683,-2007), expected last 0 frame 3 atom 280 f=(0,0,0)
   ERROR (drain 3): ENERGY_FRAME of frame 3 reads 0xffffff80, expected 0x00000000 (mask 0xffffffff)
   drain edge: 8 trials, by offset B-2 1 B-1 1 B+0 1 B+1 4 B+2 1
   BENCH FAIL drain_edge: 48 errors

and after it::

   trial 4: drain bit 6 cycles after the write's address phase, atom accepted 5 cycles after it, at B-1, expected in drain 8
   drain 8: 512 force records, 0 mismatches, cycles 18860 to 19371
   drain 9: 512 force records, 0 mismatches, cycles 19467 to 19978
   drain edge: 7 trials, by offset B-2 2 B-1 1 B+0 2 B+1 1 B+2 1
   BENCH PASS

The other runs passed on the mended RTL in both revisions (``BENCH PASS``,
seed 1). The engine runs were started through ``scripts/run_sim.py`` with
the command line of ``make bench-control``.

===========  ==============  =============  ========
Run          Base            ECO            Cycles
===========  ==============  =============  ========
drain_edge   pass, 4 s       pass, 3 s      24,884
ctrl_drain   pass, 2 s       pass, 4 s      14,916
drain_open   pass, 3 s       pass, 3 s      15,511
multiframe   pass, 7 s       pass, 6 s      67,181
latency      pass, 2 s       pass, 3 s      15,012
busy_access  pass, 4 s       pass, 3 s      35,514
===========  ==============  =============  ========

The engine testbench built with Verilator 5.046 (``--binary --timing``) on
the base RTL printed the same trial lines for ``drain_edge``, with ``BENCH
FAIL drain_edge: 48 errors`` before the mend and ``BENCH PASS`` after it.

``drain_edge`` was not run on netlists, nor with any seed but 1, and the ECO
tree was not built with Verilator. The clocks' phase at each write follows
from the bench's fixed clocks, so which offsets repeat is the same in every
run. The run holds ``force_ready`` high throughout.

No run reaches the mend's second part, the restart of the idle count when
CTRL.enable clears. Without it, the lock of tables, weights and the cutoff
would read a stale idle flag for three cycles after the clear, while a record
accepted in the cycle after it is still on its way. No access can arrive in
that window from the ports: the next access after the CTRL write reaches the
register block only after the bridge's handshake has closed and reopened,
through two two-flop synchronizers on core_clk, which takes more than three
core cycles at any clock ratio. The restart keeps the flag right without that
argument.
