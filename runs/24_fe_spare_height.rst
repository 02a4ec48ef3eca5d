Run 24: FE in the macro's spare height
======================================

Release run L signed off every configuration, and FE's routed cells filled
68.8% of its core against the specification's 58%: its registers and logic
alone took 54.5% of the 82 rows that FE had at RTL freeze. The die's height
is set by its 1.6:1 width, not by what it holds, and about 4.4 um of it was
unused at the north and south edges. This run gives that height to FE.

Runs:

- run 24: every level built from release run L's synthesised netlists in
  the working build folder, at 48ca52a's floorplan and the flows of the
  commits below, four threads and eight for routing; ROW from its tree
  stage on (its floorplan and placement came out byte for byte as release
  run L's), FE from its floorplan, the top from its floorplan;
- runs 24a to 24c: FE's tree stage at slew allowances of 30, 35 and 50 ps
  (below); 24a was carried to FE's views, 24b stopped in its detailed
  route, 24c is the build that the records hold;
- run 24d: the top's taps and grid stages at each of the four pairs of
  the two grid settings (below), from the top's pin stage, by hand;
- the top, built to its views on 24a's FE views (FE's views changed to
  24c's during its first closing round, so its second round and finish
  stage read 24c's); its 1.00 ns revision was not built. A second build of
  the top on 24c's views, from its floorplan, ran beside release run M.

The outline
-----------

``flow/plan.py fe-core-rows`` takes FE's synthesised area with its scan
flops (4,109.2 um2), the growth that routing gave it in release run L
(24.0%, to 5,097 um2), the taps of each row and the specification's 58%,
and gives the fewest pairs of rows that hold it: 97.6 rows, so 98. It
fails if FE would make the die grow; at 100 rows it would (348.624 by
217.728 um). ``top_outline`` keeps the channels at 8 um or wider and the
ROWs at least 4 um from the die's edges, and raises if they are not.

==========================  ======================  ======================
Figure                      Release run L           Run 24
==========================  ======================  ======================
FE core rows, height        82, 22.14 um            98, 26.46 um
FE die                      336.96 by 24.30 um      336.96 by 28.62 um
FE die area                 8,188.1 um2             9,643.8 um2 (at most 9,700)
FE at y                     96.336 um               94.128 um
ROW0, ROW1 at y             128.736 um              130.752 um
ROW2, ROW3 at y             6.048 um                4.032 um
channels, edges             8.1, 8.2 um; 6.05 um    8.0, 8.02 um; 4.03 um
macro                       347.328 by 216.864 um   the same
==========================  ======================  ======================

The partitions stand on the M4 pitch in y (0.048 um), so that FE's end
pins share the top's M4 tracks. FE's 269 west and 257 east pins now all fit
on its ends (277 places each), and ``flow/pins.py`` places them in the
order of the macro's pin order file, so that no two nets between the
macro's pins and FE's cross; none spills onto FE's north or south edge.
FE's north and south pins keep their x positions. ``make targets`` on
run 24's build reads the channels at 8.00 and 8.02 um and the outline at
1.602:1.

The top's grid: PDN-0179 (run 24d)
----------------------------------

With the ROWs 4.03 um from the die's edges, the top's grid stage failed::

    [WARNING PDN-0178] Remaining channel (79.0560, 86.1210) - (86.0220, 87.2190) on M2 for nets: VDD
    [WARNING PDN-0178] Remaining channel (261.3600, 86.1210) - (268.3260, 87.2190) on M2 for nets: VDD
    [WARNING PDN-0178] Remaining channel (3.5680, 1.0710) - (166.1120, 3.4600) on M7 for nets: VDD
    [WARNING PDN-0178] Remaining channel (181.7680, 1.0710) - (344.3120, 3.4600) on M7 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Two causes, one for each pair of lines:

- The M2 channels lie in the clock windows south of FE: at a 0.54 um halo
  the first row of each window began 0.558 um above its ROW, and the grid
  could not join that row's VDD rail. The top keeps its rows 0.6 um clear
  of a partition's north and south edges (``MACRO_HALO_Y``).
- The M7 channels lie in the 2.4 um bands between the ROWs and the die's
  south and north edges, under one VSS and VDD pair of M8 straps (5.4 um
  pitch): the rows there could not be joined to M7. The taps stage drops
  the rows under or over a macro in a band to the core's north or south
  edge narrower than ``EDGE_BAND_LIMIT`` (5.4 um at the top, 0 elsewhere);
  32 rows go.

==================  ===============  ====================================
Halo in y           Band limit       Grid stage
==================  ===============  ====================================
0.54 um             0                M2 and M7 channels, PDN-0179
0.6 um              0                M7 channels, PDN-0179
0.54 um             5.4 um           M2 channels, PDN-0179
0.6 um              5.4 um           passes
==================  ===============  ====================================

Both rules were read from the channels' coordinates and the rows' places;
why the grid cannot join a row 0.558 um from a macro and can at 0.6 um was
not traced in the grid code.

FE at each stage
----------------

The tree stage's slew allowance decides which tree nets get slew buffers
(``flow/config/asd_fe.mk``). Run 24a, at release run L's 30 ps, left
leaf 13's net of ``clk_core_regs`` at 51.7 ps on the estimate, since
buffered its latest register came to 367.5 ps, 0.4 ps past the bound::

    clock: clk_core_slew leaves clknet_leaf_13_clk_core_regs at 51.7 ps, since buffered its latest register came to 367.5 ps, past 367.1 ps

Routed, that net read 66.9 ps at SS, and 61.6 ps after the closing round's
threshold swap (4 tree pins over 60 ps at SS in ``checks/clock_slew.py``).
Run 24b at 35 ps buffered it, and cut its parent in two; the west half's
slew buffer, at x = 61.4 um, took leaf 13's buffer at 159.9 um::

    clock: clk_core_slew leaves net6021 at 57.0 ps, since buffered its latest register came to 384.1 ps, past 372.1 ps

Run 24c at 50 ps buffered that net too; every tree net ended at 45 ps or
less on the estimate.

==========================================  ===================  ===================
FE figure                                   Release run L        Run 24c
==========================================  ===================  ===================
placement, worst setup before repair        -160.7 ps            -142.3 ps
tree: registers after balancing, latest     426.0 ps             394.6 ps
tree nets, over 45 ps on the estimate       2,338, 2             2,246, 0
hold buffers of the tree stage              2,179                1,998
global route usage, overflow                41.95%, 0            33.96%, 0
global route wire                           344,867 um           333,169 um
after global route repair, setup and hold   -5.04, +4.75 ps      -0.05, +8.51 ps
detailed route violations                   0                    0
closing rounds, setup at SS, hold at FF     +10.1, +5.3 ps       +12.9, +5.1 ps
==========================================  ===================  ===================

FE's ``clk_core_regs`` tree (685 sinks, 35 leaf buffers) kept its average
sink wire: 167.5 um in run 24a against 165.8 um in release run L. The
taller core gave rounder leaf clusters no room that its H-tree uses, as the
tree spans FE's 337 um length; the registers end 31 ps earlier because
fewer nets needed slew buffers at the tree's first pass.

FE's cells by kind (``checks/cell_area.py`` on the final databases, um2
and share of the core):

=====================  ==============  ==============
Kind                   Release run L   Run 24c
=====================  ==============  ==============
taps                   20.7, 0.3%      24.7, 0.3%
clock tree             377.5, 5.1%     384.6, 4.3%
hold buffers           237.7, 3.2%     219.2, 2.5%
repair buffers         289.6, 3.9%     289.0, 3.2%
port buffers           138.0, 1.9%     138.0, 1.6%
registers and logic    4,054.2, 54.5%  4,054.2, 45.6%
all                    5,117.8, 68.8%  5,109.7, 57.5%
core                   7,441.2         8,893.1
=====================  ==============  ==============

``make targets`` on run 24's build: FE 57.5% (58% +/- 3), ROW 55.5%, every
item passes (0 of 10 failed).

ROW and the top
---------------

ROW's tree stage leaves out ``optimize_mirroring`` (run 25). Its closing
rounds ended at +28.0 ps of setup at SS and +4.1 ps of hold, against
release run L's +16.5 and +2.8 ps (recorded figures of run 24). Its tree
then has one net that crosses an SRAM pair: the slew buffer
``clk_core_slew_53818`` stands at x = 112.6 um, east of the pair at 94.7 to
111.4 um, and two of its four loads stand west of it at 92.6 um. The tree
stage legalised the buffer from its loads' centre, inside the SRAMs, to
their east edge; the SRAMs block M1 to M4, and the router took ``net3814``
round their south end, down to y = 3.8 um. It read 67.7 ps at SS after
routing, 65.2 ps after the closing rounds' threshold swap and upsizing to
BUFx24, and ``checks/clock_slew.py`` fails ROW at every corner on 2 of 6,025
tree pins (63.6 ps at TT). FE's routed tree in run 24c has one pin at
60.9 ps at SS (``clk_core_gate_delay_95_16684/A``, 55.7 ps at TT), not read
further. Both stay in ``signoff/pending``.

The top's global route on run 24c's FE views had no overflow (usage
6.72%, 5.52% in release run L) and 142,874 um of wire against 125,516 um;
its repair took setup from -99.7 to +16.0 ps (-12.7 to +9.1 ps in release
run L). On 24a's FE views its closing rounds ended at
+16.0 ps of setup at SS and +10.0 ps of hold at FF, and its routed wire came
to 118,461 um against 104,658 um (a Python probe on the final databases):
the top's own logic nets grew from 46.8k to 62.7k um, mostly in cells that
synthesis named (+8.0k um) and in the long-wire buffers of the placement
repair (+5.4k um), while the nets to the partitions' pins shrank from
47.2k to 43.8k um. Why the placer spread the top's logic further was not
traced.

What went unchecked
-------------------

- Sign-off was not run on run 24's levels; ``signoff run --record`` with
  the placement, routing, power, slack, constraint and exception checks
  gave the recorded figures. Sign-off of the whole design is release run
  M's.
- The top's build on run 24c's FE views, and its 1.00 ns revision, were
  not carried to figures in this run.
- The chip team's view of the macro is compared with release 1.4's in
  release run M (``checks/compare_lef_pins.py``, ``checks/pin_order.py``).

Pictures: ``runs/pictures/asd_fe_route_24_1.png`` to ``_3.png`` and
``asd_fe_clock_24_1.png`` to ``_3.png``, run 24c's FE from west to east at
0.04 um a pixel, each with 2 um of its neighbours (``make LEVEL=asd_fe
final-picture``, reduced to 256 colours for the repository).
