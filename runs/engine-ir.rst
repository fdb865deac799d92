Engine static IR drop
=====================

Sign-off's power and ir checks do not run at the top (``signoff/pending``,
rows ``nnp_engine:power`` and ``nnp_engine:ir``), so the top's drop comes
from the project's own check ``make ir-engine``. It runs OpenROAD's
power-grid analysis at the slow corner (0.63 V) on the routed top, holds
every M7 pin shape of each rail at the supply, and loads the grid with:

- each partition at the power that the partition's own sign-off measured
  (67.17 mW, which includes its eight SRAMs), spread evenly along its M5
  supply straps,
- the weight memory and the four accumulator banks at 1.5 mW each, as the
  specification gives,
- the top's own cells at the activity of the bench's workload window
  (``make activity-engine``, a SAIF over 52,202 to 85,296 ns), or at the
  default activity where the table says so.

``make ir-total`` adds the partition's sign-off drop (0.913% on VDD,
0.718% on VSS) to the top's. The plan gives each level 1.5% of the 3%
limit. The check was seen to fail on a layout without M7 pins, on a
partition power ten times too large, on a partition whose M5 straps were
cut from the top's grid, and on a SAIF scope that matches nothing.

Runs
----

The first run, on engine-route 5, read 3.34% on VDD with the default
activity, and 2.43% with the workload's. The drop gathered at the east
edge of the corner region (x = 532 to 542 um, around y = 80 and y = 155),
where cells lay 15 mV down and the rest of the corner region stayed under
9.5 mV::

  ir: VDD worst drop 15.32 mV, 2.432 % of 0.63 V (at most 1.5 %) over, at (541.40, 160.65)

The regular strap pitch left the last M5 pair 4.9 um and the last M7 pair
about 9 um short of the core's east edge, and the M6 straps ended at the
last M5 pair (x = 537.3 um), so the cells beyond were fed through the M1
and M2 rails alone. Engine-route 12 adds one M5 and one M7 pair at the
east edge (``flow/engine/power.tcl``), and the M6 straps now reach them.

=========================== ========= ========= ========= ========= =========
Layout, activity            Top cells Top VDD   Top VSS   Sum VDD   Sum VSS
                            (mW)      (%)       (%)       (%)       (%)
=========================== ========= ========= ========= ========= =========
engine-route 5, default     49.45     3.343     2.996     4.257     3.714
engine-route 5, workload    31.65     2.432     2.430     3.345     3.147
engine-route 12, workload   31.58     1.518     1.529     2.432     2.247
=========================== ========= ========= ========= ========= =========

On engine-route 12 the sum over the levels meets the 3% limit on both
rails, but the top's own share is still 0.02 points over its 1.5%. The
worst VDD point lies in the corner region near the partition edge
(454.8, 161.7), and the worst VSS point at the root buffer of the core
clock tree (449.3, 204.7), below the notch, where the last M6 pair ends
7 um under the corner region's north edge. The figures are those of the
final layout, after its ECO stage (``make ir-total``). An M6 pair there would take
tracks from the north bundle of crossing wires, which
``engine-route.rst`` shows is the most crowded place on M6, and was not
tried.

Not checked
-----------

- The partitions' and SRAMs' output pins are annotated in the SAIF, but
  this OpenROAD's power engine does not seed activity from the outputs of
  hard instances, so the 3,443 top cells between them and the next
  registers see none. At the default activity those cells drew 0.66 mW of
  about 26 mW.
- The partition's figure comes from its sign-off at the typical corner and
  is taken as a current at 0.63 V, and each level's percentage is added as
  is.
- The partition's current is spread evenly over its straps, while its
  SRAMs (42 mW of its 67 mW) stand at fixed places.
- The activity is Verilator's two-state count over the workload window.
  Against the simulator's own activity output, over a window 153 ns
  longer, the register toggles agreed within 0.5%.

Sign-off's own check
--------------------

Once the locked limits named only the top's own macros, sign-off's power
and ir checks ran at the top, and the project's own check was retired. The
sign-off's analysis feeds a partition's current in at the middle of each of
its M5 supply pins, where the spread above does not, and read 3.51% on VDD
and 3.72% on VSS at the middle of ``u_part3`` on run 12's grid. The grid
changes that followed are in the run record "Engine clock trees and
routing" (runs 13 to 16). On engine-route 16 the whole sign-off reads:

::

  PASS  ir           2 of 2 items passed, 1137 s
  Worstcase IR drop: 1.18e-02 V     (VDD, 1.680% of 0.7 V)
  Worstcase IR drop: 1.16e-02 V     (VSS, 1.651%)

against the top's share of 1.8%, for 314.95 mW in all.
