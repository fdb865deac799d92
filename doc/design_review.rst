Design review
=============

The design review of the plan was made before design work began, from the
requirements and the plan alone. A second review of the plan later raised six
further cases. The table keeps every finding that held, with its
failing case, its severity, the fix, and the testbench run (named by its
plusargs) or run record that covers it. The status column is filled from the
runs. A bench result is from the engine testbench under Verilator at commit
6872e79, where all 12 runs pass from zero, all-ones and three random start
states. Rows L1 and L2 come from the layout runs after RTL freeze. Rows V1 to V3 are
gaps in verification found after release 1.0. Rows 12 to 15 come from the
review of the plan for release 1.1 (spare cells and metal-only changes). A finding whose proof needs a layout run beyond placement reads "open:
routing".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - 1
     - An atom's 64 records all go to one partition, which takes one every four
       cycles, so the input stalls and three partitions idle (250 to 374
       neighbors per 1,000 cycles against 950).
     - serious
     - A 64-record queue per partition, bypassed when empty. The dispatcher
       forwards one record a cycle and deals atoms out in round-robin order.
     - ``+test=workload``, ``+test=latency``
     - fixed, workload 968.6 per 1,000 cycles (bench, 6872e79)
   * - 2
     - Pair forces of atoms still in the fitting network or reverse pass land
       after their entries were sent and cleared. A drain bit written mid-atom
       that lowers ``nbr_ready`` at once never sees the atom's ``last``, and the
       drain hangs.
     - serious
     - After the drain bit only new atoms are held. The sweep starts when the
       dispatcher, partitions, fitting network and pair path are idle.
     - ``+test=multiframe``
     - fixed, passes (bench, 6872e79)
   * - 3
     - The 64th record carries ``last`` and lies beyond the cutoff, or is the
       65th. It is dropped with its ``last``, the next atom is added into the
       open one, and after four such atoms the engine stops.
     - serious
     - A dropped record's ``last`` travels on as a close token. An atom with no
       kept neighbor closes with D = 0 and its energy counts.
     - ``+test=cutoff``, ``+test=edge``
     - fixed, passes (bench, 6872e79)
   * - 4
     - The reverse unit needs s(r), ds/dr and 1/r, which the 256-bit buffer
       entry does not hold, and it had only a geometry copy.
     - serious
     - The reverse unit has its own geometry and switching units, counted in
       the partition's cells.
     - ``+test=workload``, ``+test=edge``
     - fixed, passes (bench, 6872e79)
   * - 5
     - If two lanes synthesize to 34,000 cells and one lane to 29,000, choosing
       the count nearest 30,000 picks one lane and halves the rate.
     - serious
     - ``LANES`` is chosen from 2 and 3 only. The planned size is corrected if
       the count is still far off.
     - synthesis size record; ``+test=workload``
     - fixed, ``LANES`` = 2 at 83,499 cells (93,405 at 3), planned size
       corrected to about 84,000, workload 968.6 (bench, 6872e79)
   * - 6
     - The host clears enable mid-frame and writes a table word while the lanes
       still read the bank, so a lookup is wrong or the write is lost. The
       weight memory has the same hazard during a pass.
     - serious
     - Table and weight accesses and CUTOFF writes get ERROR unless the engine
       is disabled and idle. STATUS shows idle.
     - ``+test=busy_access``
     - fixed, passes (bench, 6872e79)
   * - 7
     - The 45/45/10 split left 94 ps between the levels for uncertainty, the
       derate on unshared clock branches and skew.
     - serious, in part
     - Split 40/40/20, the 187 ps holding uncertainty, derate and skew. Port
       registers on leaf nets of their own within 30 ps of the mean arrival.
       The second case (insertion delay on ``force_*``) does not hold, because
       port budgets count from the mean arrival.
     - partition placement run 6
     - open: routing (port budgets in the constraints, register spread not
       measured before the clock tree)
   * - 8
     - With pins at one corner of each partition and only flips allowed, about
       1,470 signals of three partitions met at one corner beside the AHB-Lite
       bus.
     - minor
     - Partitions stand either side of a vertical spine with all pins on one
       vertical edge. AHB-Lite routes over P2 on M6 and M7.
     - engine placement run 7 (global route probe)
     - open: routing (3 gcell edges over in the spine, 99 at the inner
       corner)
   * - 9
     - The buffer macros' 521 signal pins sit on one vertical side, so placed
       side by side on a horizontal edge they cannot face their logic.
     - minor
     - Macros R0 or MY only. The buffer stands in two columns facing a 30 µm
       channel.
     - floorplan check in CI, partition placement run 6
     - fixed, the check passes run 6
   * - 10
     - After a conflict stall the lanes are out of phase, but a lane that starts
       a new neighbor can collide again.
     - minor
     - The specification says so and counts about 3% of the rate as lost to
       conflicts.
     - ``+test=workload``; the bank monitor on ``+test=bank0`` and
       ``+test=edge`` (about 500 conflicts per partition); the ``conflict``
       case itself produces no conflict
     - fixed, passes; the monitor on ``+test=conflict`` fails for want of a
       conflict (listed)
   * - 11
     - Counting the drain in the rate puts a 512-atom frame at about 945 per
       1,000 cycles.
     - minor
     - ``neighbors_per_kcycle`` counts from the first to the last record
       accepted. The whole-frame rate with its drain is reported beside it.
     - ``+test=workload``
     - fixed, 968.6 and 927.9 with the drain (bench, 6872e79)
   * - S1
     - A pass serves one descriptor per partition, so one neighbor per cycle
       needs about 52 neighbors per atom. Atoms of 40 neighbors give about 769
       per 1,000 cycles.
     - serious
     - Held. A batch of eight (two slots per partition) was built and
       synthesized to 61,204 cells for the fitting network alone, against
       29,473 for the batch of four, so it was dropped. The specification now
       gives full rate from about 52 neighbors per atom and the rate below it.
       Three outstanding atoms per partition keep the gradient round trip off
       the rate.
     - ``+test=small_atoms`` (52 neighbors per atom)
     - open: full rate from about 52 neighbors per atom, not below. Small
       atoms 970.3 (bench, 6872e79)
   * - S2
     - The last atom is one record. For two cycles it sits between the
       dispatcher and the partition's registered idle flag, every unit looks
       idle, and the sweep starts without its forces.
     - serious
     - The dispatcher stays busy for 9 cycles after each forwarded record.
     - ``+test=multiframe``, ``+test=latency`` (drains behind a one-record
       atom)
     - fixed, passes (bench, 6872e79)
   * - S3
     - Next-frame atoms opened before the drain bit is set join the old frame,
       and a first record accepted as the bit is set is held, keeps the
       dispatcher busy and hangs the drain.
     - serious
     - Fixed in the specification and the RTL. The builder waits for the
       drain write. A record is tagged with the drain bit at acceptance, and a
       held first record does not count as busy. The sweep starts only once
       the drain bit has been seen for a cycle, so that it reads the idle
       flag after the settle count restarts, and clearing CTRL.enable
       restarts the count too.
     - ``+test=multiframe``; ``+test=latency`` offers one-record atoms back
       to back across the drain write, so that records are accepted in the
       cycle the bit is set and the next, and the one after is held;
       ``make bench-control`` (``drain_edge``) has one atom accepted at each
       edge from B−2 to B+2 on an idle engine (``runs/bench-control.rst``)
     - fixed, all pass
   * - S4
     - The energy is neither per frame nor cleared at a defined time, so a host
       that reads it after the drain may get part of the next frame.
     - serious
     - ENERGY_FRAME takes ENERGY_RUN when the sweep starts, ENERGY_RUN is
       cleared, and the copy holds until the next sweep.
     - ``+test=multiframe``
     - fixed, passes (bench, 6872e79)
   * - S5
     - ``pair_`` has no back-pressure. With every atom index a multiple of 4,
       all pair forces go to bank 0 at more than one per cycle, and a fixed FIFO
       overflows.
     - serious
     - Credits on ``nbr_``, ``desc_`` and ``pair_``. The reverse unit stalls
       when its pair credits run out.
     - ``+test=bank0``
     - fixed, passes (bench, 6872e79)
   * - S6
     - The 64-neighbor limit could count received records or kept neighbors. A
       70-record atom with 10 beyond the cutoff keeps 54 or 60 neighbors.
     - minor
     - The limit counts in-cutoff records only. Only the 65th and later are
       dropped and flagged.
     - ``+test=edge`` (a 70-record atom with 10 beyond the cutoff),
       ``+test=cutoff``
     - fixed, passes (bench, 6872e79)
   * - L1
     - ``u_part3`` placed MY faces the spine, but every unit it talks to stands
       in the corner region, so all its links cross it on M6 besides the other
       partitions' links, and 579 wires pack the partition's north and south
       ends on adjacent tracks. Their coupling alone breaks the slew limit
       (0.356 to 0.384 ns against 0.32 ns).
     - serious
     - ``u_part3`` turned R0 to face the corner region, and global routing
       given half the M6 tracks over the partitions, so the crossings spread.
     - engine-route 13 to 16, whole sign-off of engine-route 16
     - fixed, no slew over the limit
   * - L2
     - The reset inputs' delay referred to a register's clock arrival while
       their bound ignores clock latency, so the 937 ps bound left about
       170 ps from the pin.
     - serious
     - The bound counts from the pin.
     - engine-route 14 (-161.2 ps), engine-route 16
     - fixed
   * - V1
     - The ``conflict`` case put every neighbor in one segment. Lane 1 then
       starts one cycle behind lane 0 and both walk the banks one bank apart,
       so the case produced no bank conflict, and arbitration was checked only
       where random segments happened to meet.
     - serious
     - The case gives each neighbor a segment whose first bank is the other
       lane's, from a cycle model of the lanes and the revision's arbiter
       (``conflict`` and ``conflict_alternating``). The bank monitor fails
       below 500 conflicts a partition, checks fixed priority in the base
       revision and that the loser of each conflict wins the next one in the
       ECO revision. The old stimulus stays in as ``lanes_apart``, with no
       conflict expected.
     - ``make bench-banks`` (``runs/bench-banks.rst``), ``+test=conflict``
     - fixed, 720 conflicts a partition (base), 767 (ECO)
   * - V2
     - The 18-cycle forward budget rested on a count of RTL stages, and the
       bench's port-level bound of one record cannot see an overrun smaller
       than the fitting network's slack.
     - serious
     - A monitor times every accepted record to its first G at the
       contraction array and fails any record that met the budget's condition
       and took more than 18 cycles. It was seen to fail on RTL with four
       extra ingress stages.
     - ``make bench-budget``, ``make bench-budget-fault``
       (``runs/bench-budget.rst``)
     - fixed, 15 cycles for every such record in both revisions
   * - V3
     - No run wrote CTRL during a drain, wrote a drain with CTRL.enable at 0
       while an atom was open, or carried ENERGY_RUN through its 32-bit wrap.
     - minor
     - One run for each, checked against the model. The wrap run starts from
       a value forced just short of the wrap and says so.
     - ``make bench-control`` (``ctrl_drain``, ``drain_open``),
       ``make bench-wrap`` (``energy_wrap``), ``runs/bench-control.rst``
     - fixed, pass in both revisions

   * - 12
     - ECO 1 cannot meet setup metal-only on the grant path. The all-layer
       ECO 1 routed at -49.6 ps there and needed repair of 77 nearby cells,
       and a metal-only change can resize nothing.
     - serious
     - A cluster sized from the trial mapping beside the bank arbiter, and a
       trial of the metal-only ECO 1 on the spare-bearing base before the
       base is signed off, with margin in the base where the trial needs it.
     - ``make metal1-partition``, three attempts in ``runs/spares.rst``
     - open: the best metal-only attempt routed at -228.7 ps, more than the
       150 ps that a base could hold, so ECO 1 is delivered all-layer
   * - 13
     - ECO 2 cannot meet setup or slew metal-only. The all-layer ECO 2
       routed at -313 ps with 212 cells changed, and its new wires cross
       ``u_part3`` for about 220 um.
     - serious
     - Spare flops beside each widened register, strong spare buffers at
       both ends of the crossing, margin on the energy path, or ECO 2
       planned as all-layer if the trial still misses.
     - ``make metal2-engine``, three attempts in ``runs/spares.rst``
     - open: the metal-only attempts ended at -1,339.5 ps or without enough
       spares, so ECO 2 is delivered all-layer
   * - 14
     - The spare mix and places do not fit ECO 2: 30 flops beside six
       registers against one or two flops in a general cluster, and a mux
       or carry costs several spares.
     - serious
     - Targeted clusters sized from a trial mapping of each patch onto the
       spare types, beside each register that a change widens.
     - trial mapping counts by type in ``runs/spares.rst``, floorplan check
       (spares by type and cluster)
     - fixed in the clusters: the flops fit, but the mapped gates of ECO 2
       outrun the clusters (row 13)
   * - 15
     - An all-layer ECO fails a configuration that keeps the base layers,
       so a fallback would end open where release 1.0 passes.
     - serious
     - Two ECO configurations a level: ``signoff/nnp_partition_eco.toml``
       and ``signoff/nnp_engine_eco.toml`` (all-layer), and
       ``signoff/nnp_partition_eco_metal.toml`` and
       ``signoff/nnp_engine_eco_metal.toml`` (metal-only, keeping the base
       layers).
     - the README names the configuration of each ECO layout
     - fixed: both ECO layouts of release 1.1 take the all-layer one

Mutants without a better test
-----------------------------

The sign-off command's mutant check draws single-bit changes from the RTL and
runs the bench against each. Three of the partition's draw survive, and one
more in the ECO 1 partition. The reasoning below shows that no stimulus at
the engine's ports can tell them from the design. For the first three it was
reached by reading the RTL and by monitors bound into the bench over all
twelve runs, and for the fourth by reading the RTL alone, not by a formal
proof.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port can see it
   * - ``contract_array.sv``, idle ignores a full descriptor serializer
     - The two idle terms differ only in the cycle after an atom closes,
       because the fitting network returns a descriptor's credit before its
       gradient, so a full serializer with nothing outstanding lasts one
       cycle. The top reports idle only after all partitions have been idle
       for five cycles, so the one-cycle difference never reaches STATUS or
       the drain. The monitors saw the window one to three times a run, never
       longer than one cycle.
   * - ``switch_unit.sv``, upper saturation of the reverse pass's switching
       term
     - The term is the product of a saturated 16-bit value and a 15-bit
       unsigned one shifted right by 15, which lies within -32,767 to 32,766
       for every input, so neither saturation branch can be taken. The model
       applies the same saturation and never reaches it in any case.
   * - ``contract_array.sv``, lost reset of ``tag_valid``
     - The tags only qualify writes of a vector register. After a reset, the
       stale tags leave the pipeline within nine cycles, during which no
       neighbor can be issued, and every later neighbor writes its own vector
       before any channel reads it.
   * - ``neighbor_buffer.sv``, lane 1's staged write granted whenever any
       bank takes a write (ECO 1 partition only)
     - Lane 1's write can lose only to a write of lane 0 to the same buffer
       bank in the same cycle, which needs two neighbors whose slots differ by
       a multiple of four to end their walks together. Slots go out in issue
       order, and while one lane walks its neighbor, which a lost table-bank
       conflict lengthens by one cycle at a time and never to twice its eight
       cycles, the other lane finishes at most two more. The two lanes'
       neighbors are never more than three slots apart, so both writes never
       meet in one bank. The sign-off sets this mutant aside in the base
       partition and leaves it a survivor in the ECO 1 partition, whose
       arbiter lets either lane lose.

The engine-level survivor of an earlier draw (``neighbor_buffer.sv``, the
bank-lane compare) was visible after all: with both lanes writing in one
cycle and a full buffer, the wrong write lands on an entry that has not yet
been read. Frame 1 of the ``edge`` case fills every partition's buffer and
catches it.
