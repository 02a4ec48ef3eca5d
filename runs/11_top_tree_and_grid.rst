One head for the top's trees, a denser top grid
===============================================

Runs: ``make LEVEL=asd_top final final-report final-picture`` at commit
b57f50f, on the partitions of runs 09 (ROW) and 10 (FE), four threads and
eight for routing. ``signoff run --record`` in full on the top, and on ROW
again for an up-to-date report. ``checks/flat_timing.py``,
``checks/clock_tree.py`` and ``checks/targets.py`` on all three routed levels,
for the first time with a routed top.

Run 10 showed three causes behind the top's misses, and this run takes each.
The top's tree padding now delays one buffer that drives both trees on the
port net, so the gated registers no longer arrive 150 to 200 ps after the
free ones. The top's leaf clusters hold at most 12 registers within 20 um.
The M7 straps now stand 5.4 um apart and the M8 straps 10.8 um. The
descriptor ports follow FE's pins round its ends, which removed the last 67
tracks of global overflow at the east end of FE, where the denser grid had
brought it back.

.. image:: pictures/asd_top_route.png

===========================  =========  =========
Figure (sign-off)            Run 10     Run 11
===========================  =========  =========
setup at SS                  -38.6 ps   -6.3 ps
hold at FF                   -58.9 ps   -50.4 ps
endpoints missing hold (FF)  121        126
clock pin slew at TT         414.9 ps   374.3 ps
port register skew at SS     125.9 ps   61.7 ps
static drop, VDD             7.95%      4.20%
global overflow              0          0
router violations            0          0
LVS, routing, equivalence    pass       pass
DRC (sampled windows)        pass       pass
===========================  =========  =========

The layout targets of the routed levels, from ``checks/targets.py``:

::

    PASS  asd_top SLVT          7 of 10927 cells, 0.1% (under 28%), LVT 4044, RVT 6876
    PASS  asd_top outline       347.33 x 216.86 um, 1.602:1 (target 1.6:1)
    PASS  asd_top channels      FE to u_row0 8.10 um, u_row1 8.10 um, u_row2 8.21 um, u_row3 8.21 um (at most 12); logic regions u_row0-u_row1 27.65 um, u_row2-u_row3 27.65 um
    PASS  asd_top layers        12971 routed nets on M1, M2, M3, M4, M5, M6, M7 (at most M7), supplies on M1, M2, M5, M6, M7, M8, M9 (at most M9)
    PASS  asd_row utilization   55.8% of 12291 um2 (target 53% +/- 3): cells 3428, macros 3371, taps 62 um2
    FAIL  asd_fe utilization    70.5% of 7441 um2 (target 58% +/- 3): cells 5225, macros 0, taps 21 um2

Register arrivals of the top's own registers at SS on the placed tree, from
the fifth to the 95th percentile, were 497 to 630 ps before the change and
552 to 606 ps after it. On the routed layout the project's clock check reads
the top's own registers from 441.8 to 602.7 ps at SS, and the partitions'
register means from 507.2 to 538.7 ps:

::

    clock_tree: clk_core at SS, flat
      group   registers     min    mean     max   skew  SRAM pins SRAM mean   lead
      u_row0       3242   499.4   531.1   588.2   88.8         24     496.0   35.1
      u_fe         7793   485.7   507.2   583.6   97.9          0         -      -
      own          2144   441.8   538.7   602.7  161.0          0         -      -
    FAIL  flat SS insertion               441.8 to 602.7 ps (at most 595)
    FAIL  flat SS partition skew          register means 507.2 to 538.7 ps, 31.5 ps apart

Flat timing, with every level's routed netlist and parasitics in one sta
session, was compared with each level alone. The ROWs gain 21.6 ps of setup
flat (+14.7 ps against -6.9 ps), because alone their inputs take the whole
port budget. FE loses 6.1 ps of setup at an input from the top's east edge
(-47.8 ps flat against -41.7 ps alone) and gains 0.8 to 2.0 ps of hold. The
top's own figures do not change. Every item fails on its inputs too, because
the two open ROW nets have partial parasitics.

::

    func  SS  setup  u_fe    asd_fe    -47.82  -41.70   -6.12   u_fe/u_eg_classifier.host_s1[109]$_DFF_P_/D
    func  FF  hold   own     asd_top   -50.38  -50.38   +0.00   u_stats.count[241]$_SDFF_PP0_/SI
    func  FF  hold   u_row0  asd_row   -41.16  -41.16   +0.00   u_row0/u_ig_age.g_group[11].age[6]$_SDFFE_PP0P_/SI

The remaining top misses have one cause that this run did not take. The
placer puts the bits of one statistics counter on both sides of FE, so the
counter's gated clock tree has leaf nets up to 130 um long across FE
(``u_stats.count[378]``: nine loads over 19 by 130 um). Those leaves give the
374 ps clock slew, and the stats counters launch and capture 137 ps apart at
FF, which hold repair did not close within its 40% buffer budget at the
routed extraction. The statistics counters and the epoch timer belong in the
south region, as the specification plans, and need a placement region of
their own.

The static drop halved with the denser grid but still reads 4.2%. The worst
node lies at the same point of a ROW in both runs (82.5, 48.4 um in ROW2),
near the ROW's middle. Whether that is where the analysis attaches the
partition's whole current (84.4 mW for a ROW) was not checked.

Tried and not kept: a step after the tree builder that pads, at every clock
net from the leaves up, each branch whose registers' mean is earlier than the
latest branch's. On ROW's placed database (a scratch run of the clock-tree
stage) it added 7 delay buffers, and the register arrivals at SS spread
wider, from 60 to 75 ps between the fifth and the 95th percentile, with 1,714
hold buffers against 1,454. ROW's skew lies inside the leaves, not between
the branches.

Not run: an ECO stage for the last hold misses, and a new FE or ROW layout.
