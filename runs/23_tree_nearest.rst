Run 23: FE's last slow clock tree nets, in the closing round and at the tree stage
===================================================================================

Runs:

- runs 23a, 23b and 23c: FE's two closing rounds on release run I's routed
  FE, in a scratch clone with a copy of release run I's FE and ROW build
  folders, at four threads: 23a with ``clockmove`` (333b1d3 without the
  threshold swaps in the first round), 23b at 333b1d3 with FE's
  ``CLOSE_CLOCK_SIZES`` left at the common sizes, 23c with the sibling
  rule of ``runs/23_tries.patch`` on 333b1d3; 23a's second round was
  stopped, and none of them was carried to the finish stage;
- run 23d: FE from release run I's placed database (``3_place``) through
  the tree stage, routing, both closing rounds and the finish stage, at
  39cb3df, in the same scratch clone at eight threads, then
  ``checks/clock_slew.py --levels asd_fe`` and
  ``checks/clock_tree.py --levels asd_fe``;
- release run J: ``make -j3 signoff`` in a fresh clone at 333b1d3, stopped
  by hand after 35 minutes (ROW in its detailed route) to make room for
  run 23d; it gave no figure;
- release run K: ``make -j3 signoff`` in a fresh clone at 39cb3df with an
  empty build folder.

The slow nets in release run I's FE
-----------------------------------

FE's closing round in release run I swapped six drivers of tree nets over
50 ps at SS to SLVT; two nets stayed over 60 ps, the check's two misses.
Read with a probe script on the final database at SS, with the routed
wire from the final DEF:

==============  =============================  ===========================================  ===================  =============
Net             Driver                         Loads                                        Slew at SS           Wire
==============  =============================  ===========================================  ===================  =============
``net6172``     ``clk_core_slew_36569``        2 delay cells, at 24.7 and 86.5 um, both     63.2, then 60.2 ps   M6 85.1 um
                BUFx12, input 22.8 ps          east of the driver                           after the swap
``net6180``     ``clk_core_slew_116577``       4 delay cells 40 to 45 um east, and          64.0, then 60.1 ps   M6 93.5 um
                BUFx12, input 39.6 ps          ``clkbuf_leaf_15`` 59.2 um west                                   of 110.3 um
``net6176``     ``clk_core_slew_76573``        4 loads, 18.4 to 68.8 um, both sides         57.2, then 53.3 ps   -
``net6182``     ``clk_core_slew_136579``       3 loads, 58 to 60 um, both sides             57.1, then 53.5 ps   -
==============  =============================  ===========================================  ===================  =============

All four drivers are slew buffers of the tree stage, which stands a buffer
at most 40 um (``CTS_SLEW_REACH``) from its driver and leaves the rest of
the way to its output net. ``clk_core_slew_36569`` stood 40.3 um from its
driver (``wire6456``, a BUFx16f) and 86.5 um from its far load. The
driver of ``net6180``'s input net (``clkbuf_2_3__f_clk_core_regs``, at
254.0 um) feeds two slew buffers, 40 um to the east and 36 um to the west;
``clkbuf_leaf_15``, 18 um from the west buffer, had fallen in the east
half, since the tree stage cuts a net's loads at the median of the longer
side, and its input wire ran 56 um back from the east buffer.

The nets run on M6, the partition's top routing layer, and their wire sets
the edge: ``net6172`` extracts to 1,291 ohm and 23.1 fF (14.7 ohm and
0.26 fF per um), where the tree stage estimates clock wires at 19.3 ohm
and 0.17 fF per um (M5 in the platform's table). Neither estimate ranks
the routed nets (slew at their loads before the closing round's swaps):

==============  =====================  ==================================  ===========
Net             Placed estimate        Global route estimate (probe)       Routed
==============  =====================  ==================================  ===========
``net6172``     46.5 ps                40.9 ps                             63.2 ps
``net6180``     41.3 ps                49.2 ps                             64.0 ps
``net6176``     46.0 ps                58.6 ps                             57.2 ps
``net6182``     41.8 ps                48.0 ps                             57.1 ps
==============  =====================  ==================================  ===========

Over every clock net with at least 30 um of routed wire in release run
I's final databases (lengths from the final DEF, resistance summed and
total capacitance read from the final SPEF, vias counted in with the
wire; a Python probe), the routed wire has more of both than the
estimate:

=========  ======  ======================  ======================
Level      Nets    Ohm per um, median      fF per um, median
                   (10th to 90th pct.)     (10th to 90th pct.)
=========  ======  ======================  ======================
FE         291     31.4 (21.7 to 52.9)     0.206 (0.179 to 0.237)
ROW        63      26.4 (20.2 to 39.6)     0.163 (0.128 to 0.200)
estimate   -       19.3                    0.172
=========  ======  ======================  ======================

A probe that swapped the two buffers above ``clk_core_slew_116577`` to
SLVT took its input from 39.6 to 35.9 ps and its loads from 60.1 to
60.0 ps.

Runs 23a to 23c: repairs in the closing round
---------------------------------------------

``clockmove`` (``move_tree_drivers`` in ``flow/clock_close.tcl``, in a
first round of FE's own) moves a driver along the line to its loads'
centre, to the point where the larger of its input and output nets' half
perimeters is least, where that shortens it by a quarter or more. It moved
``clk_core_slew_36569`` and left the three others, whose loads lie on both
sides. Run 23a's first round::

    clock:   clk_core_slew_36569 63.2 ps at SS, moved 23.1 um, longer net 87.8 to 65.6 um
    eco:   71 s  cells: 0 added, 0 removed, 0 swapped in place, 0 resized, 1 moved
    eco: 1086 s  after routing (extracted afresh)               setup     4.5 ps (0 failing, tns 0.0) at ss, hold    -3.8 ps at ff (5 failing),    -6.8 ps at ss

Its second round read ``net6172`` at 54.8 ps, 53.1 ps once its driver
took SLVT; hold stood where it had before the first round.

Run 23b upsized the three others to BUFx24 in the first round (60.1 to
52.5, 53.5 to 46.5 and 53.3 to 46.5 ps on the old wires) and routed eight
nets again. Hold at FF went from -1.5 ps on the round's estimate to
-15.6 ps on 46 endpoints after routing, the egress classifier's host-stage
input registers behind ``eg_desc_header``. On the worst
(``u_eg_classifier.host_s1[97]``), the stage from
``clk_core_slew_116577`` to the first delay cell east of it took 38.1 ps
against 28.5 ps before: routed again, ``net6180`` took 143.4 um of wire
against 110.3 um (from the DEF of each database), 34.8 um of it on M6
against 93.5 um and 67.0 um on M4 against 5.4 um, and reached its east
loads from y = 7.6 um, 7 um below the lowest of them.
The second round's threshold swaps (55 cells to RVT) left hold at -5.9 ps
on 7 endpoints.

Run 23c hung a load of a slow net on the sibling buffer of the same size
nearest to it on the driver's input net, where that stood at most half as
far away (``runs/23_tries.patch``): ``clkbuf_leaf_15`` went from
``clk_core_slew_116577`` (59.8 um) to ``clk_core_slew_106576`` (19.7 um),
and ``clk_core_gate_delay_87_06686`` from ``clk_core_slew_136579`` (60.2
um) to ``clk_core_slew_126578`` (6.4 um). After the first round's route,
hold at FF read -7.8 ps on 14 endpoints; the second round ended at
-0.8 ps on ``u_eg_classifier.host_s1[58]``, whose hold path was all RVT
already, with setup at +12.5 ps. ``net6180``, rid of its west branch, took
37.2 ps to its first east load against 26.3 ps before, routed again the
same way as in run 23b. Not kept.

In FE's routed database, a clock net routed again in a round comes out
slower than the wire it replaced, as far as these runs show; only the move
(run 23a) cut a net's slew without moving the host stage's clock, so the
closing round keeps it, and the tree stage takes the rest.

Run 23d: the nearer buffer at the tree stage
--------------------------------------------

39cb3df (``nearest_groups`` in ``flow/clock.tcl``, ``CTS_SLEW_NEAREST = 1``
in FE): where the slew repair cuts a net's loads in two, each load goes to
the nearer of the two buffers' places, unless a half would be left empty.
From release run I's placed FE:

=====================================  ==================  ==================
Figure                                 release run I       run 23d
=====================================  ==================  ==================
slew buffers, nets left by the cap     28, 2               30, 1
registers after balancing, placed, SS  404.9 to 424.8 ps   404.9 to 426.0 ps
built tree nets over 45 ps (placed)    3, worst 50.3 ps    2, worst 50.3 ps
setup, hold after global route repair  -0.97, +4.31 ps     -5.04, +4.75 ps
cells after global route               29,325              29,500
tree nets over 50 ps at SS, routed     6, worst 64.0 ps    5, worst 59.1 ps
setup at SS, hold at FF, routed        +4.3, -3.8 ps       +10.0, +0.1 ps
after both closing rounds              +4.2, +2.5 ps       +10.1, +5.3 ps
=====================================  ==================  ==================

The first round moved ``clk_core_slew_36569`` 23.1 um again (longer net
87.8 to 65.6 um) and routed its two nets in 347 s; the second made 91
threshold swaps and routed nothing::

    eco:  347 s  after routing (extracted afresh)               setup    10.0 ps (0 failing, tns 0.0) at ss, hold     0.6 ps at ff (0 failing),    10.0 ps at ss
    eco:  109 s  after routing (extracted afresh)               setup    10.1 ps (0 failing, tns 0.0) at ss, hold     5.3 ps at ff (0 failing),    12.2 ps at ss

``checks/clock_slew.py --levels asd_fe`` on run 23d's final FE::

    PASS  asd_fe SS func slew       worst 50.9 ps (at most 60) at clk_core_gate_delay_108_16838/A (buffer); 0 of 12468 pins over
    PASS  asd_fe TT func slew       worst 45.4 ps (at most 60) at clk_core_gate_delay_108_16838/A (buffer); 0 of 12468 pins over
    PASS  asd_fe FF func slew       worst 43.5 ps (at most 60) at clk_core_gate_delay_10_16747/A (buffer); 0 of 12468 pins over

(and the same in shift mode). ``checks/clock_tree.py --levels asd_fe``:
register skew 24.3 ps at SS, sink windows 22.1 ps at TT and 22.0 ps at FF
(24.2 and 26.7 ps in release run I), PASS on all ten items. Sign-off was
not run on run 23d's FE; release run K builds and signs it off from a
clean checkout.

Release run K
-------------

Release run K built 39cb3df from a clean clone with ``make -j3 signoff``
(about 2 h 57 min). Its log ended with SIGNOFF PASS for all six
configurations, and the only project-check miss in the part of the log
that was read was FE utilization at 68.8%. The machine was then replaced,
and the build folder with it, before the reports, pictures and recorded
figures were collected, so no figure from release run K is given here:
release run L repeats the build from a clean clone, and its record
follows.

Release run L
-------------

Release run L built a2296ac, whose design and flow are 39cb3df's, from a
clean clone with an empty build folder: ``make -j3 signoff`` took 10,960 s
(3:02:40) at 16.0 GB of peak memory, beside a CI run for its first 10
minutes, and ended with status 2, because the project's checks miss FE's
utilization. Sign-off's own lines::

    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

FE's tree stage, routing and closing rounds repeated run 23d's figures:
the first round moved ``clk_core_slew_36569`` and ended at setup +10.0 ps
and hold +0.6 ps at FF, the second made 91 threshold swaps and ended at
+10.1 and +5.3 ps. ROW's rounds ended at +16.5 and +3.2 ps (360 hold
buffers in the first), and the top's at +5.5 and +10.0 ps (54 cells added
in the first, nothing in the second). The global route left no overflow
and the detailed route no violation at any level.

The project's checks on the base revision::

    PASS four_state: no unknown control output after reset
    PASS scan_shift: every chain of asd_row asd_fe asd_top
    flat_timing: PASS, 0 of 11 items failed
    clock_tree: PASS, 0 of 43 items failed
    clock_slew: PASS, 0 of 24 items failed
    FAIL  asd_fe utilization    68.8% of 7441 um2 (target 58% +/- 3): cells 5097, macros 0, taps 21 um2
    targets: FAIL, 1 of 10 items failed

and on the 1.00 ns revision the ECO counts (ROW 65 added of 27,036 cells,
0.24%; FE and the top none), flat timing (11 of 11) and the clock tree
(43 of 43) pass.

====================================  =====================  =====================
Figure                                release run I          release run L
====================================  =====================  =====================
setup at SS, sign-off, ROW, FE, top   +16.5, +4.2, +19.1 ps  +16.5, +10.1, +5.8 ps
hold, sign-off, ROW, FE, top          +2.8, +2.6, +10.0 ps   +2.8, +5.3, +10.0 ps
setup at SS at 1.00 ns, ROW, FE, top  +0.4, +5.0, +8.8 ps    +0.4, +4.7, +12.1 ps
flat setup at SS, 1.04 and 1.00 ns    +4.1, +1.6 ps          +4.9, +1.4 ps
flat hold at FF                       +5.0 ps                +5.0 ps
tree pin slew at SS, ROW, FE, top     56.4, 60.2, 55.7 ps    56.4, 50.9, 44.9 ps
tree pins over 60 ps at SS            2 (FE)                 none
tree pin slew at TT, ROW, FE, top     54.3, 54.9, 51.8 ps    54.3, 45.4, 41.1 ps
FE register skew, flat at SS          25.8 ps                24.2 ps
partition register means, flat at SS  5.7 ps apart           8.9 ps apart
flat insertion at SS                  511.5 to 571.7 ps      502.4 to 564.4 ps
flat sink window at SS                60.2 ps                62.1 ps
static IR, ROW, FE, top               0.84, 0.92, 1.13%      0.84, 0.90, 1.13%
FE utilization                        68.6%                  68.8%
====================================  =====================  =====================

The top's worst setup endpoint at 1.04 ns is now ``mr_data[169]`` from
``mr_ready`` (+5.8 ps in sign-off, +4.9 ps flat), where release run I had
+19.1 ps; the path was not read further.

Hand-off and pictures
---------------------

``make handoff handoff-eco`` in release run L's clone wrote both
revisions' views, one corner per session, and ``checks/pin_order.py``
passed on both LEFs (4 of 4 items each). The top's clock tree path arcs
for a rising edge read 486.2 and 560.9 ps on ``clk_core`` at SS (491.6
and 564.6 ps in release run I), and the same in both revisions.

Written by ``make LEVEL=... final-picture`` on release run L:
``runs/pictures/asd_top_route_23.png`` (the top's cells and routing without
its supply grid), ``asd_top_clock_23.png``, ``asd_row_clock_23.png`` and
``asd_fe_clock_23.png`` (each level's clock tree), and the README picture
``asd_top_small.png``.

Recorded figures
----------------

``runs/signoff.csv`` was renewed from release run L's databases with
``signoff run signoff/LEVEL.toml --only
placement,routing,power,slack,constrained,exceptions --record`` for all six
configurations, one after the other: setup at SS FE +10.1 ps (+4.2 ps
before) and the top +5.8 ps (+19.1 ps), at 1.00 ns FE +4.7 ps (+5.0 ps)
and the top +12.1 ps (+8.8 ps); hold FE +5.3 ps in both revisions (+2.6
and +1.8 ps); FE's cell area 5,097.1 um2 (5,083.8 um2) and wire 302,009 um
(301,339 um); ROW's figures are unchanged.

What was not checked
--------------------

- Run 23d started from release run I's placed FE; ROW and the top were not
  built in the scratch clone. Release run L built every level afresh.
- The tree stage's clock wire estimate (19.3 ohm and 0.172 fF per um) was
  not brought to the routed figures above (FE's median wire has about
  twice its resistance-capacitance product); nothing in the flow was
  changed for it, since a new estimate rebuilds every level's tree.
- Why a clock net routed again in FE's routed database leaves M6 was not
  traced inside the router.
- ``clockmove`` and ``CTS_SLEW_NEAREST`` are set in FE only; ROW and the top
  keep the rules with which release run I signed them off.
- The project's clock slew check runs on the base revision only; the slew
  at the tree pins of the 1.00 ns revision (ROW's ECO added 65 cells, FE's
  and the top's swapped 34 and 10 in place) was not measured. Sign-off's
  clocks check, which judges register clock pins, passes there.
- Release runs K and L both ran at 39cb3df's design and flow; only
  release run L's figures were read, so whether the two builds came out the
  same was not checked.
