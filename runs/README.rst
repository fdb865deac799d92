Runs
====

Each row is one run of the layout flow. Up to placement, timing is setup
and hold at the slow corner (SS, 0.63 V, 100 C) on placement parasitics and
ideal clocks. From the clock tree on, it is the worst of the slow and the
fast (FF) corner with propagated clocks, on global routes or extracted
wires, and hold is at FF. Scan flops, clock gates, 5% derates and the clock
uncertainty are always in. Every SRAM has a typical view only, so all
slacks are estimates. Overflow is tracks over the global router's adjusted
capacity; DRC is the detailed router's count. Cell area is standard cells,
taps included.

====================== ========= =============== ======== =========== ======= ======== ===== =========
Run                    Level     Stage reached   WNS (ps) TNS (ps)    Hold    Overflow DRC   Cell area
                                                                      (ps)                   (um2)
====================== ========= =============== ======== =========== ======= ======== ===== =========
partition-placement 1  partition placement       -140.3   -1,930.6    -5.6    not run  n/r   14,654.7
partition-placement 2  partition placement       -64.2    -3,664.0    -5.6    not run  n/r   14,695.6
partition-placement 3  partition placement       -54.2    -2,519.3    -5.4    not run  n/r   14,694.8
partition-placement 4  partition placement       -109.1   -2,963.7    -4.9    not run  n/r   14,689.4
partition-placement 5  partition placement       -78.4    -1,429.0    -4.9    not run  n/r   14,756.0
partition-placement 6  partition placement       -43.3    -577.8      -6.0    not run  n/r   14,727.2
engine-placement 1     top       placement       -473.9   -49,710.6   25.5    not run  n/r   8,911.0
engine-placement 2     top       placement       -1,943.1 -2,216,036  -2.5    not run  n/r   10,484.9
engine-placement 3     top       placement       -440.1   -28,905.9   21.6    not run  n/r   10,078.0
engine-placement 4     top       placement       -592.9   -93,566.4   9.6     not run  n/r   8,959.5
engine-placement 5     top       placement       -695.0   -25,861.5   9.4     not run  n/r   8,837.8
engine-placement 6     top       placement       -476.5   -14,690.0   5.3     not run  n/r   8,980.8
engine-placement 7     top       global route    -981.0   -4,450.1    6.1     140      n/r   8,919.1
engine-placement 8     top       global route    -212.0   -4,216.2    5.9     150      n/r   8,983.9
partition-route 1      partition detailed route  +26.6    0           +10.1   406      4     15,843.0
partition-route 2      partition global route    -118.0   -282.0      +2.1    649      n/r   16,041.6
partition-route 3      partition GDS, views      +23.4    0           +9.0    213      0     16,097.4
partition-route 4      partition GDS, views      +18.2    0           +8.5    56       0     15,830.0
partition-route 5      partition GDS, views      +23.3    0           +8.8    173      0     15,954.7
engine-route 1         top       clock tree      -124.2   -2,316.1    +2.0    n/r      n/r   9,278.5
engine-route 2         top       detailed route  -94.1    -2,380.9    +3.8    179      821   9,521.8
engine-route 3         top       detailed route  -81.0    -308.6      +5.5    300      676   9,747.7
engine-route 4         top       GDS             -91.8    -434.5      +6.3    351      0     9,806.9
engine-route 5         top       GDS             +8.1     0           +5.4    225      0     9,614.1
engine-route 6         top       repair route    +5.0     0           +4.6    n/r      0     9,614.1
engine-route 7         top       repair route    +7.7     0           +5.4    n/r      0     9,614.1
engine-route 8         top       global route    -148.1   -1,568.3    +5.0    59       n/r   9,631.4
engine-route 9         top       global route    -295.0   -7,855.7    +5.2    n/r      n/r   9,716.4
engine-route 10        top       detailed route  -7.1     -11.6       +6.4    515      0     9,827.8
engine-route 11        top       GDS             +17.9    0           +6.5    238      0     9,724.6
engine-route 12        top       GDS             +2.6     0           +11.1   321      0     9,964.3
engine-route 13        top       final checks    +12.6    0           +11.2   1,834    0     10,079.8
engine-route 14        top       global route    -161.2   -3,800.3    +8.7    2,557    n/r   10,040.3
engine-route 15        top       GDS             +20.4    0           +10.8   2,210    0     9,877.5
engine-route 16        top       GDS             +24.9    0           +8.5    2,850    0     9,739.3
====================== ========= =============== ======== =========== ======= ======== ===== =========

The RTL changed under these runs: partition runs 5 and 6 and engine runs 6
to 8 rest on newer RTL than the runs before them, as the records say.
Engine runs 7 and 8 were also routed globally, as a probe outside the flow.
Engine route runs 10 to 12 rest on the RTL of commit ``3457365`` and on
the views of partition-route 5, as run 5 does. The figures of runs 11 and
12 are those after their ECO stage. From engine route run 13 on, global
routing has half the M6 tracks over the partitions, so the overflow column
counts against that reduced capacity and every such edge still has free
tracks. Run 16 is the base revision's layout. Both base layouts were
built again from the committed files in an empty build folder before the
last whole sign-off (commit ``42bd501``), and gave the figures of
partition-route 5 and engine-route 16 in every column above.
Partition route run 1 rests on the RTL before commit ``abe57ec``, runs 2 to
4 on ``abe57ec`` and run 5 on ``6872e79``; the engine's route runs rest on
the RTL of the same time, with the partition views of the route run before
them.

Records
-------

- ``synthesis-size.rst``: cell counts of both levels and the choice of
  ``LANES``.
- ``partition-placement.rst``: core sizing, the partition's worst paths, and
  the checks of the placement step seen to fail.
- ``engine-placement.rst``: placement of the registers that face the
  partitions and the top's ports.
- ``partition-route.rst``: the partition's clock tree, routing, views and
  sign-off.
- ``engine-route.rst``: the top's clock trees, routing, the insertion
  delay that the partitions' views ask for, and the crossing-wire ECO.
- ``engine-ir.rst``: the top's static IR drop from the project's own
  check, and the grid change that it asked for.
- ``eco.rst``: ECO 1 on the partition and ECO 2 on the top, the three RTL
  arrangements of ECO 2, the placement of its new cells, and their
  sign-off.
- ``signoff-excerpts.rst``: the result lines of the last whole sign-off
  of each level and revision;
  ``signoff/`` holds their whole output, and the output lines of the
  project's flat timing (``flat-timing.txt``, ``flat-timing-eco.txt``) and
  IR sum (``ir-total.txt``, ``ir-total-eco.txt``) on the same layouts.

Pictures: ``partition-placement.png`` and ``engine-placement.png`` show the
placement density of the last placement run of each level,
``partition-route.png`` and ``engine-route.png`` the routed layouts, and
``partition-congestion.png`` and ``engine-congestion.png`` the gcells over
capacity after global routing (the top's, of engine-route 16, lie in the
spine where the four partitions meet, and along ``u_part3``'s pin edge where
the crossing wires enter the corner region; all of them against the halved
M6 capacity, with free tracks).
