Control runs
============

Three engine bench runs cover the special cases of "Logrunner-NNP
interfaces", section "Where requests meet", that no run had reached: a CTRL
write while a drain runs, a drain written with CTRL.enable at 0 while an
atom is open, and ENERGY_RUN's wrap at 32 bits. Each compares the force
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
not repeat them. ``make own-checks`` runs all three in both revisions.
