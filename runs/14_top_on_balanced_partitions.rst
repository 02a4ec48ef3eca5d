The top on the balanced partitions, a denser top grid, and the statistics region tried
=====================================================================================

Runs: ``make LEVEL=asd_top final abstract`` at commit 7e266fa, on the
partitions of run 13, four threads and eight for routing, then ``signoff run
--record`` (``top14``) and the project's own checks. Three earlier top runs
of this session tried to hold the statistics counters below FE and were
stopped at global route.

The statistics counters and their gates were to be held in the south logic
region, as the specification plans, so that no counter's gated clock leaf
crosses FE. Three ways were tried, and each was judged at global placement
or global route before any detailed routing:

===============================================  ================================================
Attempt                                          Result
===============================================  ================================================
placement region over the half below FE,         the placer kept every other top cell out of
kept through detailed placement                  that half, so the north strip held the rest;
                                                 global route overflowed by 2,532 after 50
                                                 iterations (M6 808, M7 796, M5 630)
placement region over the south logic strip      the global placer diverged (GPL-0305), with
                                                 2,111 cells in the group and with the 474
                                                 named ones alone
the 474 named cells moved below FE after         routing demand rose from 413,339 to 518,193,
global placement and held there while the        and the first global route passes overflowed
rest was placed again                            by 16,917 (M3 11,871, M5 4,930) on run 11's
                                                 grid as well; the far leaves took the top's
                                                 tree to 579 ps at SS
===============================================  ================================================

The counters' read-back runs to the register port north of FE, so with 884
counter bits held south their read-back nets crossed FE in both strips. The
counters are therefore placed freely again, as in run 11, and the top's
clock tree is balanced like the partitions' (split leaves, gate and leaf
padding); the stage passed its 35 ps check with the top's own registers
between 517.8 and 537.5 ps on the placed tree.

The top grid was redesigned on the way (specification, section Power):
M8 and M9 straps at 5.4 um, and over each partition M7 straps laid from the
partition's own origin, so that a VDD and VSS pair straddles the middle of
its M6 supply pins, where sign-off draws the partition's whole current.
Rebuilt on run 11's routed top, the drop read 1.12% on VDD and 1.02% on VSS
in sign-off's ``power`` and ``ir`` checks, against 4.20% and 3.87%. The global
route on the new grid had no overflow.

::

    Total          3354949        413339           12.32%             0 /  0 /  0
    clock: registers after balancing: 2231, min 517.8, p5 519.7, p50 528.7, p95 533.7, max 537.5 ps
    clock: clk_core_partition step 3 target 560.0 ps, register means 551.7 553.4 571.8 571.4 568.8 568.4
       5 s  before (extracted, as read)                    setup   -13.6 ps (1 failing, tns -13.6) at ss, hold   -42.4 ps at ff (59 failing),    -5.9 ps at ss
     499 s  after routing (extracted afresh)               setup    13.7 ps (0 failing, tns 0.0) at ss, hold    -3.1 ps at ff (1 failing),    14.6 ps at ss

Sign-off of the top (``top14``) passes 24 checks, among them DRC (154 of
770 windows), LVS, routing, equivalence, crossings, clocks, static drop,
power and mutants. It leaves hold open on one endpoint, slew on 16 pins, and
the levels check, which waits for FE. The verdict read FAIL because the
pending list still named the clock and drop misses, which pass now; those
rows are removed.

::

    OPEN  slack        hold/func/FF: -0.003101 ns, u_stats.count[231]$_SDFF_PP0_/QN to u_stats.count[321]$_SDFF_PP0_/SI; 1 of 6302 endpoints
    OPEN  electrical   slew/func/SS: 16 pins over; worst _08789_/C1 0.343 ns (at most 0.32)
    OPEN  levels       asd_fe: build/signoff/fe21/report.json says OPEN
    PASS  drc          3 of 3 items passed
    note: static, with ideal supplies: VDD over its 64 pin shapes on M9; VSS over its 64 pin shapes on M9

===========================  =========  =========
Figure (sign-off)            Run 11     Run 14
===========================  =========  =========
setup at SS                  -6.3 ps    +15.5 ps
hold at FF                   -50.4 ps   -3.1 ps
endpoints missing hold (FF)  126        1
clock pin slew at TT         374.3 ps   48.1 ps
port register skew at SS     61.7 ps    35.9 ps
static drop, VDD             4.20%      1.13%
pins over the slew limit     80         16
power at TT                  346.3 mW   350.1 mW
global overflow              0          0
router violations            0          0
===========================  =========  =========

Flat, with every level's netlist and parasitics (``checks/flat_timing.py``,
``checks/clock_tree.py``), setup at SS reads -45.4 ps at FE's classifier
inputs and hold at FF -9.0 ps (FE's own); the partitions' register means lie
27.5 ps apart, and the latest register arrives at 600.6 ps at SS against
595 ps.

The 1.00 ns revision
--------------------

``make LEVEL=asd_top eco`` at commit 8264ea4, on the partitions' 1.00 ns
revisions of run 13, then ``signoff run --record`` on
``signoff/asd_top_eco.toml`` (``top_eco14``) and ``make eco-checks``.

::

    eco:    7 s  threshold swaps: 4 cells to SLVT, 4 tried, 1 endpoints left with no swap to make
     557 s  after routing (extracted afresh)               setup     2.3 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),    14.6 ps at ss
    PASS  changed     6 added and 27 moved of 11256 cells, 0.29% (at most 4%)
    SIGNOFF FAIL asd_top_eco (not signed off): 28 passed; failed: electrical; open: levels

Sign-off passes slack (setup +2.1 ps, hold +5.0 ps), frozen, goals, DRC,
LVS, clocks and static drop (1.16%); the slew misses are the base's and
are now listed, and the levels check waits for FE's revision. Flat at
1.00 ns, setup reads -52.1 ps at FE's classifier inputs on 166 endpoints;
the clock tree figures are the base's, as the trees were not rebuilt.

What went unchecked or stays open: the statistics counters still straddle
FE. The partitions' register means came out of the tree stage up to 20.1 ps
apart on the placed estimate, because one BUFx4 delay step is 25 ps against
the 12 ps window.
