Balanced partition trees and a closing ECO round
================================================

Runs: ``make LEVEL=asd_row final abstract`` and ``make LEVEL=asd_fe final
abstract`` from commit 2150104 on (the tree stage); the layouts of record
were made at commit 07cdd4d (ROW) and bfc4fcc (FE), four threads and eight
for routing, and signed off with ``signoff run --record`` (ROW as
``row22``, FE as ``fe21``). The tree stage was first
tried on ROW's placed database of run 09 with ``make explore`` and a copy of
``flow/cts.tcl`` that stops before repair. Register arrivals are read at SS
with the derates, on the placed tree's estimate in the tree stage and on the
extracted parasitics of the routed level otherwise.

The tree builder gives every clock gate's tree its own insertion delay and
balances the gates only coarsely. In ROW's routed layout of run 09 the clock
pins of the 86 gates arrived from 131 to 248 ps, the gates' registers from
249 to 330 ps, and the registers spread 95 ps; inside one gate's branch they
mostly lay within 5 ps. The tree builder also clusters sinks only on nets of
200 or more, so the registers of a 32-bit age group hung straight from
branch buffers up to 120 um away, and FE's free registers from leaves 100 to
135 um long.

The tree stage now finishes the tree itself: long leaf nets are split, every
gate's branch is padded with BUFx2 delay cells until its latest leaf lies
within 8 ps of the latest leaf of the level, and then every leaf. The stage
fails if the registers still spread over 35 ps. Each step was judged on the
placed tree before any routing:

::

    clock: registers after the tree builder: 3242, min 230.9, p5 248.7, p50 270.7, p95 304.0, max 341.9 ps
    clock: registers after balancing: 3242, min 337.6, p5 340.3, p50 344.1, p95 352.5, max 357.7 ps    (by mean)
    clock: registers after balancing: 3242, min 293.2, p5 296.6, p50 300.4, p95 309.2, max 314.3 ps    (no gate insertion delay)
    clock: registers after balancing: 3242, min 312.8, p5 317.0, p50 320.9, p95 328.6, max 331.4 ps    (leaves split, by latest leaf)

===========================================  ===========  ==========  ==========
ROW tree stage on run 09's placement         spread (ps)  mean (ps)   hold cells
===========================================  ===========  ==========  ==========
tree builder alone (run 11's flow)           111.0        271         1,454
padded to the latest gate, by mean           20.1         344         2,148
no gate insertion delay, padded              21.1         300         1,876
``-balance_levels``                          111.0        271         -
leaves split, padded by latest leaf          18.6         321         925
same, chains stitched by clock gate          17.3         318         404
===========================================  ===========  ==========  ==========

Padding lengthens the tree, and the 5% derate then falls on more of each
path between branches. With the tree builder's gate insertion delay the
latest gate lay 42 ps later than without it, so ROW's tree is built without
it. FE's is not: without it FE's latest gate came at 402 ps against 339 ps.
The hold cells that remained were mostly shift paths. Stitched by location,
neighbours in a chain sat under different gates, so each shift path carried
the derate of the whole tree below the root; 3,045 of FE's 3,953 hold
buffers were on scan inputs. The chains now keep each gate's flops together,
and FE's tree stage took 2,047 hold buffers. The flow's own hold margin came
down from 8 to 5 ps, and the partition ports now take their earliest input
at 2% of the period, after the launching register, instead of at 0 (see the
specification, section Timing budgets).

Routed, the two partitions did not keep the placed tree's figures. ROW's
registers spread 32.7 ps, FE's 53.8 ps: FE's gate branches on the egress side
arrived 20 to 36 ps later than the estimate had them. Padding the branches a
second time on the global route's parasitics did not help, since on ROW that
estimate put the registers 53 ps apart. The closing ECO round therefore pads
FE's early branches once more, on the extracted parasitics, until every
branch's earliest register lies within 25 ps of the latest register, without
passing it. On ROW the same padding moved the spread only to 32.4 ps and cost
11 ps of setup, because ROW's early registers share gate branches with late
ones, so ROW's round leaves the tree alone.

The closing round (``flow/eco.tcl``, stage ``5_4_close``) then repairs slew,
setup and hold on the extracted parasitics at 1.04 ns. On ROW it added 116
cells and routed them with no violation. On FE it could not: 111 clock delay
cells with 150 slew, setup and hold cells left the incremental detailed route
with 185 violations, 188 slew and hold cells alone with 318, and 125 hold
buffers alone left the incremental global route congested. FE's closing
round therefore adds nothing, and FE keeps its six hold misses and its slew
misses. FE is at 67.7% utilization against 58%: its synthesised logic alone
fills 54.5% of the core (4,054 of 7,441 um2), and port buffers, the tree and
hold buffers add 1,316 cells' worth.

Two other changes were made on the way. ROW's open write-data nets came from
macro pins that lay exactly on a global route tile edge, which is also the
edge of a detailed-route window in the router's second pass. The router cut
the pin's wire back as a dangling stub and counted no violation. The macro
columns now step by whole sites until every pin keeps 36 nm from a tile
edge, and sign-off finds no open net. FE's key outputs missed the 45% budget
by 61.6 ps after a closing round, so the key buses now give FE 55%, the wire
5% and the ROW 40% (specification, section Timing budgets).

::

    ROW  regs 3242 min 316.2 p5 326.5 mean 334.2 p95 344.6 max 349.9   (routed, SS)
    FE   regs 7793 min 391.9 p5 398.3 mean 410.0 p95 425.5 max 451.2   (routed, SS)
    PASS  slack        36 of 36 items passed                              (ROW, row22)
    PASS  routing      6 of 6 items passed                                (ROW and FE)
    OPEN  slack        hold/func/FF: -0.009015 ns, 6 of 15661 endpoints   (FE, fe21)
    OPEN  electrical   slew/func/SS: 59 pins over; worst u_ig_rules.g_rule[2].u_rule.u_gate.u_cell/ENA 0.4114 ns   (FE)

===============================  =============  =============  =============  =============
Figure                           ROW run 11     ROW run 13     FE run 11      FE run 13
===============================  =============  =============  =============  =============
setup at SS (sign-off)           -7.1 ps        +22.3 ps       -41.7 ps       pass
hold at FF (sign-off)            -41.2 ps       +4.6 ps        -25.7 ps       -9.0 ps
register spread, routed, SS      95.2 ps        33.7 ps        101.7 ps       59.3 ps
hold buffers (tree and route)    1,454 + more   646            3,872 + more   2,530
cells                            25,414         24,606         31,388         28,588
utilization (target)             55.8% (53%)    55.3% (53%)    70.5% (58%)    67.7% (58%)
open nets                        2              0              0              0
clock pin slew at TT             137 ps         pass           142 ps         63.5 ps
===============================  =============  =============  =============  =============

What is open: FE's register spread (59.3 ps against 35 ps, its egress-side
gate branches 30 to 40 ps late once routed), its six hold misses at FF of up
to 9.0 ps, its slew misses at the rule clock-gate enables, and its
utilization. The tree stage's spread check passes on the placed tree, so it
does not catch what routing adds. What went unchecked: the closing round's
own figures before routing read the extracted parasitics of the nets that it
did not touch and estimates for the rest; the figures after routing come from
a fresh extraction.

The 1.00 ns revision
--------------------

``make LEVEL=asd_row eco eco-abstract`` and the same for FE, at commit
bfc4fcc (ROW) and c2e95c9 (FE), on the layouts above, then ``signoff run
--record`` on ``signoff/asd_row_eco.toml`` (``row_eco23``) and
``signoff/asd_fe_eco.toml`` (``fe_eco23``). ``checks/eco_count.py`` counted
the changes against each base.

::

    eco:   19 s  after threshold swaps (as read)                setup     1.1 ps (0 failing, tns 0.0) at ss    (ROW)
    PASS  changed     5 added and 0 moved of 26745 cells, 0.02% (at most 4%)                                  (ROW)
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco:   25 s  after threshold swaps (as read)                setup     0.5 ps (0 failing, tns 0.0) at ss    (FE)
    PASS  changed     0 added and 0 moved of 29298 cells, 0.00% (at most 4%)                                   (FE)
    SIGNOFF OPEN asd_fe_eco (not signed off): 25 passed; open: slack, clocks, electrical

==================================  ==============  ==============  ==============  ==============
Figure (sign-off)                   ROW 1.04 ns     ROW 1.00 ns     FE 1.04 ns      FE 1.00 ns
==================================  ==============  ==============  ==============  ==============
verdict                             PASS            PASS            OPEN            OPEN
setup at SS                         +22.3 ps        +1.1 ps         +2.1 ps         +0.5 ps
hold at FF                          +4.5 ps         +5.1 ps         -9.0 ps         -9.0 ps
clock pin slew at TT                50.0 ps         50.0 ps         63.5 ps         63.5 ps
port register skew at SS            14.4 ps         14.4 ps         42.1 ps         42.1 ps
static drop                         0.84%           0.87%           0.90%           0.94%
power                               85.0 mW         87.6 mW         7.6 mW          7.9 mW
cells changed by the ECO            -               5 added, 6 Vt   -               41 Vt
==================================  ==============  ==============  ==============  ==============

ROW's 40 ps were found in threshold swaps alone on its read-modify-write
path: six RVT cells after the register file's read data went to SLVT, and
five hold buffers made up what the faster cells took from hold. FE's came
from 41 swaps. FE's round repairs no hold, because the hold buffers of its
first try (128) left its incremental global route congested.
