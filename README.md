# Logrunner-NNP

Logrunner-NNP is the force engine of one tile of a molecular-dynamics
accelerator. It takes neighbor records from the tile's neighbor-list builder,
evaluates a tabulated embedding and an INT8 fitting network for every atom,
and returns one 80-bit force record per atom to the integrator. It is built
in ASAP7 at 1.067 GHz as four hardened partitions (`nnp_partition`) under a
top level (`nnp_engine`) shaped as an L around the tile's mesh router, with
37 SRAM macros. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the notes for chip integration are
in `doc/integration.rst`.

![Routed top level](runs/engine-route.png)

## Status

**At commit `1e4fadf` all four layouts are signed off in whole runs (the
base layouts of `9a595c1`, the ECO layouts of `6fa442d` and `1e4fadf`);
release 1.1 has no release run yet.** Commit `6f947da` mends the drain start. Before it, the sweep
could start at the edge after CTRL.drain was set, while an atom accepted one
cycle before, at or one cycle after that edge was still in the dispatcher.
Its pair forces then landed on the entries that the sweep was passing, and
its energy in the next frame. Release 1.0.1 and every earlier layout have
this fault. The run `drain_edge` (`make bench-control`) shows it and passes
with the mend in both revisions (`runs/bench-control.rst`).

The mend changes only the top's RTL. On the new top, CI's placement put one
register 25.3 um from a spare cluster, so commit `9a595c1` gives the corner
region an eighth row of clusters (`runs/spares.rst`). The partition rebuilt
to the same DEF, netlist, LEF and Liberty views, the base top was laid out
again, and ECO 1 and ECO 2 ran again on those by their stages
(`runs/eco.rst`). The ECO 2 top then failed one slew limit at a gate that
drove nothing: the ECO cone extraction had copied logic whose loads all kept
the old logic, nine gates in ECO 2 and two in ECO 1. Commit `6fa442d` copies
a partner's logic only where a load moves to it and fails a patch with an
unloaded gate (`make eco-patch-loads`), and commit `1e4fadf` has the ECO 2
stage split the new logic's wires over 100 um, where the flow read a slew a
third under sign-off's. Each of the four layouts had a whole sign-off of its
own, one at a time, in the working build folder on 2026-12-23
(`runs/release.rst`):

| Layout | Layout of | Verdict | Setup | Hold | Power | Cells added or moved |
|---|---|---|---|---|---|---|
| `nnp_partition` | `9a595c1` | SIGNOFF PASS under `--release`, 29 passed | +35.0 ps | +8.6 ps | 67.36 mW | |
| `nnp_engine` | `9a595c1` | SIGNOFF PASS with `--record`, 29 passed | +31.2 ps | +9.0 ps | 315.61 mW | |
| `nnp_partition_eco` | `6fa442d` | SIGNOFF PASS with `--record`, 29 passed | +11.7 ps | +8.6 ps | 67.37 mW | 89 |
| `nnp_engine_eco` | `1e4fadf` | SIGNOFF PASS with `--record`, 30 passed | +15.2 ps | +9.0 ps | 315.69 mW | 193 |

The tops and the ECO 1 partition ran with `--record`, since their layouts
changed, so `runs/signoff.csv` holds their figures; the base partition ran
under the release bars. Every own check passed in both revisions, flat
timing included (func SS setup +35.0 ps in the base and +11.7 ps in the ECO
revision, `runs/release.rst`). Release 1.1 still needs its release run
(`make signoff` from an empty build folder, about 4 h 45 min), which none of
these runs is. Release 1.0.1 below stays the last release.

| Item | State | Record |
|---|---|---|
| Spare cells, partition | 36 general clusters and one beside the bank arbiter, 938 cells (1.03% of placed cells), utilization 46.2% at placement, no register over 23.9 um from a cluster | floorplan check, `runs/spares.rst` |
| Spare cells, top | 36 general clusters (spine 12, corner region 24 in eight rows) and 9 beside the registers that ECO 2 widens, 1,153 cells (2.10% of placed cells; the general grid alone 1.38%, set by the 25 um distance), no spine or corner register over 21.0 um from a cluster (23.1 um on CI's top) | floorplan check, in CI and on the layout of `9a595c1` |
| Floorplan check on a layout with a hole in the grid | fails as it must (46.0 um) | `make floorplan-spare-hole` |
| Base margin for the changes | top: 60 ps on the energy add and 40 ps on the register block's energy sum (layout mode). Partition: none, since the metal-only grant path's loss exceeded what a base could hold | `flow/constraints/`, `runs/spares.rst` |
| Global route overflow, bases | partition 21 tracks on 21 gcell edges against the adjusted capacity, 0 against the full capacity; top 1,984 tracks on 1,848 edges adjusted, 0 full | router log `GRT-9010` |
| Metal-only ECO 1 | missed after three attempts, best -228.7 ps | `runs/spares.rst` |
| Metal-only ECO 2 | missed after three attempts (-1,339.5 ps, or too few spares) | `runs/spares.rst` |
| All-layer ECO 1 on the partition | flow, stage of `6fa442d`: routed -21.9 ps, repaired +4.2 ps, hold +8.7 ps, 89 cells added or moved | `runs/eco.rst` |
| All-layer ECO 2 on the top | on the top of `9a595c1` with the stage of `1e4fadf`: routed -25.4 ps, repaired +3.8 ps (flow, layout mode), hold +9.4 ps, 193 cells added or moved (without the long wires' split: -493.3 and +2.5 ps, 169 cells, and a slew miss at sign-off). On earlier tops: six-row top -302.1 and +5.9 ps (287 cells); seven-row top with the stage of `ef43cfa` -1,411.0 and -149.8 ps (457 cells), with that of `28eb5c5` -552.5 and +1.7 ps (262 cells) | `runs/eco.rst` |
| CI (`.ci/run` on a clean clone of `807d24a`, empty home folder, `THREADS=4`) | passes (exit 0, 39 min beside a sign-off run); the floorplan checks find no register over 23.9 um (partition) and 23.1 um (CI's top) from a cluster. On `835cdc3` it had failed that check on the top (25.3 um) | `runs/spares.rst` |
| Release run (`make signoff` from an empty build folder) | none on the layouts of `835cdc3`. The last one ran on `ef43cfa`, before the drain-start mend: partition base and ECO 1 partition SIGNOFF PASS, top base and ECO 2 top SIGNOFF FAIL (record, and -150.5 ps with 457 cells) | `runs/release.rst` |

The ECO revision of release 1.1 is all-layer at both levels, since the top's
GDS holds the partition's and neither change met its targets metal-only.
Each ECO layout is signed off under the all-layer configuration
(`signoff/nnp_partition_eco.toml`, `signoff/nnp_engine_eco.toml`). The
metal-only configurations (`signoff/*_eco_metal.toml`) stand beside them for
a later change that fits the spares.

**Release 1.0.1**, with figures from its release run: `make THREADS=8
signoff` on a clean checkout of commit `73f3239`, with an empty HOME and an
empty build folder, in one invocation (2026-12-21 22:12 to 2026-12-22 02:57
UTC, 4 h 45 min). It rebuilt every layout from the committed files, signed
off the four layouts one at a time under the release bars (`--release`,
where nothing may stay open), ran the project's own checks on both revisions
and wrote every view. Later commits change only documents and records. Its
verdicts, in `runs/release.rst`:

| Layout | Verdict under `--release` |
|---|---|
| `nnp_partition` (partition-route 5) | SIGNOFF PASS, 28 passed |
| `nnp_engine` (engine-route 16) | SIGNOFF PASS, 29 passed |
| `nnp_partition_eco` (ECO 1) | SIGNOFF PASS, 29 passed |
| `nnp_engine_eco` (ECO 2) | SIGNOFF PASS, 30 passed |

Every own check passed in both revisions, and make exited 0 with "every
level of both revisions passed". Release 1.0.1 was signed off at every level
of both revisions, but its RTL has the drain-start fault above, which none of
its runs reached. The lock check reads "not applicable" in a checkout that has
no locked copy beside it, as in CI. The figures below equal release 1.0's,
since the layouts were rebuilt to the same result.

The table below gives release 1.0.1's figures. For the layouts named in the
status above, every target that the sign-off judges passed in the runs
above, and the reports are in `runs/signoff-1.1/`. Figures come from the layouts named in
the last column (records under `runs/`) and the whole sign-off runs in
`runs/signoff/`. The base layouts
rest on the flow and RTL of commit `3d41806`, the ECO layouts on the ECO
stage of commit `42bd501` and the ECO RTL of commit `e184874`. Every SRAM
has a typical-only timing view, so every slack and power figure is an
estimate.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Setup, SS with 5% OCV, core clock 937 ps | slack >= 0 | partition +26.1 ps, top +34.5 ps | partition +24.5 ps, top +20.5 ps | whole sign-off |
| Hold, SS and FF | slack >= 0 | partition +8.5 ps, top +8.2 ps | partition +8.4 ps, top +8.2 ps | whole sign-off |
| Flat timing across the levels | slack >= 0 | func SS +34.2/+24.1 ps, func FF +222.5/+8.2, shift SS +390.4/+24.1, shift FF +656.9/+8.2 (setup/hold) | func SS +20.5/+24.3 ps, func FF +221.0/+8.2, shift SS +390.4/+24.3, shift FF +656.9/+8.2 | own check `flat-timing` on the sign-off's netlists and parasitics |
| Fabric clock 400 MHz, shift mode 100 MHz | slack >= 0 | met at both levels | same | whole sign-off |
| Slew, SS to FF | <= 0.32 ns | partition 0.261 ns, top 0.284 ns | partition 0.261 ns, top 0.308 ns | whole sign-off |
| Static IR drop, partition share | <= 1.2% | 0.913% (VDD), 0.718% (VSS) | 0.913%, 0.718% | partition sign-off |
| Static IR drop, top share | <= 1.8% | 1.680% (VDD), 1.651% (VSS) | 1.680%, 1.651% | top sign-off |
| Static IR drop, both levels per rail | <= 3% | 2.593% (VDD), 2.369% (VSS) | 2.593%, 2.369% | own check `ir-total` |
| Sustained rate, workload | >= 950 neighbors per 1,000 cycles | 968.6 (927.7 with the drain) | 970.6 (929.0 with the drain) | bench `+test=workload` |
| Rate at 52 neighbors per atom | >= 950 | 970.3 | 973.5 | bench `+test=small_atoms` |
| Record to first G, empty queue, free lane, no bank conflict | <= 18 cycles | 15 cycles for every record that met the condition (49 in three runs) | 15 cycles (50 records) | own check `bench-budget` |
| Bank arbitration under conflicts | fixed priority (base), the loser of a conflict first (ECO 1) | 720 conflicts a partition in the `conflict` run, each to lane 0, 916.5 records per 1,000 cycles at the port | 767 a partition, each loser won the next, 915.9 | own check `bench-banks` |
| CTRL write during a drain, drain with CTRL.enable 0 on an open atom, ENERGY_RUN wrap | as in "Logrunner-NNP interfaces" | pass, forces and registers equal the model's | pass | own checks `bench-control`, `bench-wrap` (the wrap from a forced start) |
| Partition utilization at placement | 46 +- 0.5% | 45.8% (48.8% after routing) | same placement | floorplan check |
| Channels between partitions | <= 12 um | spine 11.664 um, partitions abut | same | floorplan check |
| Routing layers | partition M1-M5, top M1-M7 | held | same | sign-off routing check |
| SLVT share | <= 25% of cells | 0% | 0% | own check `layout-figures` |
| Outline | partition <= 43,506 um2, top <= 223,389 um2 | 43,505.8 and 223,388.9 um2 | same | sign-off goals |
| DRC, LVS | clean | clean at both levels | same | whole sign-off |
| Cells added or moved by the ECO | partition <= 250, top <= 400 | | partition 135, top 259 | own count `eco_cells.py` and the sign-off's frozen check |
| Scan shift through every chain | every chain | 4 chains a partition, 17 at the top | same | own check `scan` |
| Four-state reset | no unknown control output | partition and top, 3 seeds | same | own check `xcheck` |
| Partition cells | 30,000 planned, corrected to about 84,000 | 84,062 | 83,934 | partition sign-off |
| Top cells of its own | 17,000 planned, corrected to about 47,000 | 46,852 | 46,921 | top sign-off |

No check is open: `signoff/pending` is empty. Known limits, in short:

- The forward-budget monitor leaves out records that waited at the head
  for their atom's contraction bank, a wait that the requirements' condition
  (a free lane, no bank conflict) does not name. Three such records in the
  `edge` run took 117, 181 and 245 cycles (`runs/bench-budget.rst`).
- `ctrl_drain`, `drain_open` and `drain_edge` run outside the sign-off bench, which takes
  at most twelve runs, so the sign-off's mutant and gate-level checks do not
  repeat them. `energy_wrap` starts from a forced ENERGY_RUN.
- `drain_edge` runs one seed on the bench's fixed clocks with `force_ready`
  high, and finds the drain bit's edge from `nbr_ready`, so a change of the
  dispatcher's ready timing would upset its classification. No run reaches
  the mend's second part, the restart of the idle count when CTRL.enable
  clears, which no access from the ports can meet (`runs/bench-control.rst`).
- The crossbar's own bench checks that ECO 1's lead returns to lane 0 at a
  core reset. No engine-level run of the bank monitor includes a core reset.
- The partition's sign-off times its ports against 532 ps outside, 30 ps
  less than its constraints apply (562.2 ps), so that check is looser than
  the layout's own.
- In release 1.0.1 neither base layout has spare cells, so ECO 1 and ECO 2
  are all-layer changes. Release 1.1 adds them (above).
- The fitting network serves one atom per partition per 208-cycle pass, so
  the rate target holds from about 52 neighbors per atom and not below.
- The sign-off's register comparison of the top passes, but 640 of its
  37,534 compare points (the fitting network's products) rest on 20,000
  random cycles rather than a proof.
- Three mutants of the partition survive, and one more in the ECO 1
  partition, reasoned unobservable at the ports in `doc/design_review.rst`.
- The ECO 2 stage's split of long wires left two nets of about 225 um,
  each driven by a strong cell that repair chose; sign-off's slew limit
  holds on both. The flow's extraction reads such a wire's slew up to a
  third under sign-off's, so the stage's own figures do not show a slew
  miss there (`runs/eco.rst`).
- ECO 2 adds 30 registers where the requirements estimate two, since the
  saturation needs the whole raw energy, which the base revision cut to
  16 bits in the fitting network's rows. Most of its new cells stand beside
  the fitting network's logic rather than in the room reserved for them,
  which lies 367 um away; on the 1.1 top every new cell that drives a
  register's data input starts beside that register (`runs/eco.rst`).

The flow is the project's own Tcl steps with OpenROAD commands, run by the
router named in `tools/README.rst`, rather than OpenROAD-flow-scripts' make
flow. The sign-off command `signoff` is a tool that the project needs; only
its SIGNOFF PASS is signed off.

## Use

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, the tools' Python 3.11 and the system's Python 3 with pytest
(`TEST_PYTHON`, default `/usr/bin/python3`; Debian package python3-pytest).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through placement with its equivalence check, `--early` runs of both levels, the floorplan check, the model tests and the ECO patch check's case |
| `make place-partition`, `make place-engine` | synthesis and placement of each level |
| `make gds-partition`, `make gds-engine` | each level of the base revision to GDS |
| `make eco-tree`, `make eco1-partition`, `make eco2-engine` | the ECO revision's sources (the committed tree with the patches in `eco/`), and ECO 1 and ECO 2 as all-layer stages on the routed base layouts |
| `make metal1-partition`, `make metal2-engine` | ECO 1 and ECO 2 as metal-only stages on the spare cells of the routed base layouts (`METAL_PARTITION` names the ECO 1 partition that the top holds) |
| `make check-floorplan`, `make floorplan-spare-hole` | the floorplan check of both placed levels, spares included, and its run on a copy with one spare cluster taken out, which must fail |
| `make views` | the hand-off views of both levels and revisions: GDS, LEF, Liberty and SPEF at each corner, netlist, and SDC per mode (`make views-base` for the base alone) |
| `make signoff` | the release run: every layout of both revisions from the committed files, the whole sign-off of the four layouts one at a time under the release bars, the project's own checks and the views beside them (4 h 45 min at THREADS=8); phases and times go to `build/signoff.log` |
| `make own-checks` | four-state reset check, the crossbar benches with their fault runs (ECO revision) and the bank monitor, the control and wrap runs, the forward-budget monitor and its fault run, the ECO patches' load check with its case (ECO revision), scan shift through every chain, flat timing, the IR drop summed over the levels, SLVT share (`own-checks-rtl`, `own-checks-layout` and `own-checks-signoff` run each group) |

`build/` holds all results and is never committed. Make it a link to a
folder outside the checkout if you want results to survive a clean clone.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interfaces, design review table, integration notes |
| `model/` | bit-accurate reference model, the case generator and the ROM generator |
| `rtl/` | SystemVerilog of both levels and the cell and macro wrappers |
| `eco/` | the two ECOs' RTL and testbench changes, as patches on the frozen tree |
| `sim/macros/` | simulation models of the SRAM macros |
| `tb/` | the self-checking engine testbench, the crossbar benches |
| `tests/` | model tests, generated cases, and the benches of the own checks |
| `flow/` | constraints by mode and the layout, ECO and view scripts of both levels |
| `scripts/` | the project's own checks and the ECO's cone and cell-count scripts |
| `signoff/` | sign-off configuration of both levels and revisions, locked limits and the pending list |
| `runs/` | run records, the runs table, pictures and sign-off figures |
| `tools/` | everything that names a specific tool |
