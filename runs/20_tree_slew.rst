Run 20: slow edges inside the partitions' clock trees, and a clean run of each flow
===================================================================================

Runs:

- release run D (commit 7e0b008, then 9b2ec0e): ``make -j3 signoff`` in a
  fresh clone with an empty build folder, on run 19's flow;
- runs 20a to 20e: ROW's and FE's tree stage and, from run 20c on, their
  layouts to GDS, in a scratch clone with a copy of run 19e's build
  folder, so that every stage whose inputs did not change was kept; at
  four threads, and four for routing (the flow's own is eight), so that
  they could run beside release run D;
- release run E (commit a394dde): ``make -j3 signoff`` in a fresh clone
  with an empty build folder, on the flow of this run.

Release run D: two makes on ROW's first stages
----------------------------------------------

The first start of release run D stopped at ROW's tap stage::

    [ERROR ORD-0054] odb file build/asd_row/2_4_pins.odb is invalid: basic_ios::clear: iostream error

Every line of ROW's floorplan, scan, macro and pin stages stood twice in the
log. FE's floorplan reads ROW's pins and makes them with a make of its own
(``MAKEFLAGS= make LEVEL=asd_row build/asd_row/2_4_pins.odb`` in
``flow/config/asd_fe.mk``); with ROW and FE built side by side, that make
and ROW's own wrote the same stage files at once. In earlier clean runs
FE's synthesis had ended after ROW's pin stage, so the two never met.
Change (9b2ec0e): ``make signoff`` makes ROW's pins first (``pins-row`` in
``verify.mk``), ahead of both layouts; FE's own make then finds them up to
date and writes nothing. Release run D was started again at 9b2ec0e and ran
its first stages once.

The slow edges
--------------

``make clock-slew`` on run 19e, clock tree pins over 60 ps::

    asd_row  SS 59 pins, worst 100.3 ps   TT 35, 87.5 ps   FF 34, 87.0 ps
    asd_fe   SS 67 pins, worst 118.5 ps   TT 31, 111.4 ps  FF 24, 110.0 ps
    asd_top  SS 4 pins, worst 60.9 ps     TT 0, 51.5 ps    FF 0, 50.0 ps

Read on run 19e's final databases with a probe script (driver, the box of
its loads, the slew at its output and the worst at its loads, TT)::

    ROW  clk_core_sram_root_clock    BUFx12 at (77.4, 55.4)  12 loads over 10-144 x 39-72 um  53.5 ps out, 83.9 ps at the far leaf
    ROW  clknet_3_7__leaf_clk_core   BUFx12 at (92.6, 53.5)  16 loads over 113-138 x 38-73 um  27.1 ps out, 87.5 ps
    FE   net6059                     BUFx16f at (152.9, 3.8)  3 loads over 173-280 um         10.2 ps out, 111.4 ps
    FE   clknet_leaf_4_clk_core_regs BUFx8 at (109.0, 9.4)    8 loads over 5-154 um           53.0 ps out, 100.5 ps
    FE   clknet_1_1_0_clk_core       BUFx12 at (201.3, 10.3)  6 loads over 210-289 um         27.6 ps out, 76.9 ps

The drivers' own edges are fast; the slow edge builds up along wires of
100 to 310 um on M4 to M6, so the wire's resistance sets it, and a larger
driver would not help. Every pin over was the input of a buffer inside a
tree: the delay cells ahead of clock gates, the SRAM leaves, and the tree
builder's own branch buffers. No stage of the flow sees them: the tree
builder's clock net repair uses Liberty's slew limit, and the timer applies
the constraints' ``-clock_path`` limit only to ideal clocks.

The placed estimate at SS on run 19e's tree databases (a probe with the
tree stage's own settings) ranked the same nets: 105.5 ps on the SRAM root
and 98.3 ps on ``clknet_3_7__leaf_clk_core`` in ROW, 85.5 and 80.3 ps on
FE's, against 100.3 and 118.5 ps routed at SS, so the estimate ran up to
33 ps under the routed figure in FE.

The tree builder's own ``repair_clock_nets -max_wire_length 50`` was tried
first on the same databases: it put 14 buffers in ROW and 27 in FE and left
the slew at every load of those nets where it was (105.5 ps on the SRAM
root, 85.5 ps in FE).

Change: ``repair_tree_slew`` (``flow/clock.tcl``)
--------------------------------------------------

Between the leaf split and the balancing, every clock tree net (from the
clock ports through buffers, inverters and clock gates) whose loads see
more than 45 ps at SS on the placed estimate has its loads cut in two
across the longer side of their box, and each half gets a BUFx12 at its
centre, or 40 um towards it where the centre lies farther; a net whose
loads lie within 30 um of each other gets one buffer, unless they lie
within 15 um of its driver too. Passes go on until no net is over. The
balancing then pads the other branches to the latest leaf as before. The
same repair runs on the SRAM branch's root net before its lead is set.

Run 20a: no bound
-----------------

ROW's latest leaf mean went from 307.3 to 324.1 ps at SS. In FE the
latest register went from 357.3 to 459.4 ps, and the balanced target from
385.7 to 459.4 ps. Traced on the tree stage's database: FE's latest
registers hang from a leaf buffer of the tree builder's ``clk_core_regs``
tree at x = 134.7 um, 150 um away from them, behind branch buffers at
168, 133, 87 and 82 um, and the repair put four buffers on the way::

    clkbuf_0_clk_core_regs        BUFx12  at 168.2  in 85.2 ps
    clkbuf_1_0_0_clk_core_regs    BUFx12  at 133.2  in 119.5 ps
    clkbuf_1_0_1_clk_core_regs    BUFx12  at  87.2  in 157.0 ps
    clkbuf_2_0__f_clk_core_regs   BUFx12  at  82.0  in 187.0 ps
    clk_core_slew_156581          BUFx12  at 118.2  in 223.5 ps
    clkbuf_leaf_28_clk_core_regs  BUFx8   at 134.7  in 260.9 ps
    clk_core_slew_276593          BUFx12  at 125.0  in 294.7 ps
    wire6456                      BUFx16f at 152.9  in 333.3 ps
    clk_core_slew_296595          BUFx12  at 193.2  in 360.3 ps
    clk_core_slew_336599          BUFx12  at 233.8  in 395.0 ps
    clk_core_split_76464          BUFx4   at 280.0  in 430.7 ps

The tree builder reports 165.8 um of average sink wire on that tree
(``CTS-0101``), against 3.6 to 106.3 um on FE's other trees.

Change: a net is buffered only where the latest register below it, plus
20 ps for the buffer, stays within 15 ps of the latest leaf mean; the top
pads its partition branches by 16.6 ps and more (run 19e), so a partition
may come that much later.

Run 20b: the bound read too early
---------------------------------

Read straight after the leaf split, the latest leaf mean came out at 266.8
ps in ROW, and 307.3 ps after the estimate was taken once more; the bound
then held back nets that it should have let through. The tree stage now
takes the estimate again before it reads the bound.

Run 20c: to GDS
---------------

ROW: 16 buffers on 8 nets, the latest leaf mean 307.3 to 317.5 ps; one net
held back at the bound. FE: 22 buffers on 11 nets, the balanced target
385.7 to 402.2 ps; held back at the bound: ``clknet_2_0__leaf_clk_core_regs``,
``clknet_leaf_4_clk_core_regs``, ``clknet_leaf_28_clk_core_regs``,
``net6059`` and ``net6182``, the nets of the trace above.

``make clock-slew`` on run 20c, pins over 60 ps::

    asd_row  SS 12 pins, worst 65.0 ps   TT 0, 45.1 ps    FF 0, 42.8 ps
    asd_fe   SS 22 pins, worst 130.0 ps  TT 5, 126.4 ps   FF 3, 124.7 ps

ROW's twelve were the outputs of the SRAM leaf buffers (BUFx12, each
driving one SRAM's ``rclk`` and ``wclk``: 65.0 ps at SS). FE's five at TT
lie on the held-back nets::

    126.4 ps  clk_core_gate_delay_10_16736/A      net6059
     92.8 ps  clk_core_gate_delay_31_16757/A      net6059
     77.5 ps  clk_core_gate_delay_138_06723/A     clknet_leaf_4_clk_core_regs
     63.5 ps  clk_core_gate_delay_33_57178/A      clknet_2_0__leaf_clk_core_regs
     62.9 ps  clkbuf_leaf_28_clk_core_regs/A      clknet_2_0__leaf_clk_core_regs

FE's closing round: setup +7.7 ps, hold +5.2 ps at FF, registers 402.9 to
465.3 ps at SS (62.4 ps; run 19e's round read 59.0 ps).

Run 20d: a BUFx16f leaf for each SRAM
-------------------------------------

ROW only. ``make clock-slew``: one pin over, at SS (61.2 ps at
``clk_core_gate_delay_3_03832/A``, on a net that the estimate put under
45 ps); TT worst 56.4 ps, FF 54.8 ps. ROW's closing round::

    before (extracted, as read)    setup    -3.7 ps (2 failing, tns -4.7) at ss, hold    -7.8 ps at ff (16 failing),    -4.4 ps at ss
    after routing (round 1)        setup    20.8 ps (0 failing, tns 0.0) at ss, hold     3.8 ps at ff (0 failing),    13.8 ps at ss
    after routing (round 2)        setup    20.8 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),    13.8 ps at ss

against +7.3 ps of setup in run 19e. But the round left the SRAM lead at
34.8 ps against 25 to 30 ps::

    clock: clk_core_sram_close_delay registers 342.4 ps, SRAM pins 307.6 ps, lead 34.8 ps against 27.5; 0 BUFx2_ASAP7_75t_L of 19.0 ps added, lead now 34.8 ps

since the round's padding took ROW's registers 13 ps later and one more
delay cell (19 ps) would overshoot.

Run 20e: the SRAM lead by threshold
-----------------------------------

Sizing the delay cell ahead of the SRAM root over BUFx2 to BUFx16f moved
the lead by less than 1 ps (34.8 ps kept; stopped there). Change: the
round then swaps the branch's delay cells to RVT in place, one at a time
from the root up, while the lead comes closer to 27.5 ps. Seen on run 20d's
filled database with the placed estimate and the lead target lowered to
8 ps (the estimate read 16.5 ps there): one of the five cells swapped, the
lead 8.9 ps.

Release run E
-------------

In a fresh clone at a394dde with an empty build folder, ``make -j3
signoff`` ran for 2:36:58 (9,418 s) and ended with status 2, since the project's
checks miss. Release run D, at 9b2ec0e on run 19's flow, ran beside runs
20a to 20e and release run E's first hour, for 3:14:19, and repeated run
19e's figures: ROW, FE and the top signed off in both revisions and every
project check gave run 19e's figure.

Sign-off with the release bars::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Sign-off's figures: setup at SS ROW +21.9 ps, FE +7.7 ps, top +26.3 ps
(1.00 ns: +0.1, +6.6 and +6.3 ps); hold ROW +4.5 ps, FE +5.2 ps, top +10.1
ps; register clock pins at TT ROW 26.5 ps, FE 41.6 ps, top 24.4 ps; static
drop ROW 0.84%, FE 0.91%, top 1.13% (1.00 ns: 0.87%, 0.94%, 1.17%); the
top's wire 104,630 um. The record check passed at every level against the
figures of run 19e; they were renewed from release run E afterwards
(section Recorded figures).

ROW's closing round::

    before (extracted, as read)    setup    11.6 ps (0 failing, tns 0.0) at ss, hold    -6.7 ps at ff (5 failing),    -3.2 ps at ss
    clock: clk_core_sram_close_delay registers 332.6 ps, SRAM pins 297.8 ps, lead 34.8 ps against 27.5; 0 BUFx2_ASAP7_75t_L of 19.1 ps added, lead now 34.8 ps
    clock: clk_core_sram_close_delay 1 of 5 delay cells on the branch swapped to a slower threshold, lead now 26.8 ps
    after routing (round 2)        setup    21.9 ps (0 failing, tns 0.0) at ss, hold     4.4 ps at ff (0 failing),     7.6 ps at ss

The top's tree stage buffered no net (one held back at the bound, 47.7 ps
on the estimate), and its first closing round padded each partition with
one cell next to its pin and routed without a violation in its own session
(1,284 s)::

    clock: clk_core_partition_close top's own registers 568.5 ps at SS; u_fe 548.9 to 567.0 ps (1 cells, 11.2 ps of slew at its pin); u_row0 552.0 to 569.4 ps (1 cells, 13.2 ps of slew at its pin); u_row1 544.1 to 569.7 ps (1 cells, 20.0 ps of slew at its pin); u_row2 543.8 to 569.4 ps (1 cells, 20.0 ps of slew at its pin); u_row3 539.6 to 568.1 ps (1 cells, 25.1 ps of slew at its pin)
    1298 s  after routing (extracted afresh)               setup    26.1 ps (0 failing, tns 0.0) at ss, hold     9.9 ps at ff (0 failing),    28.6 ps at ss

The 1.00 ns rounds: ROW -18.1 ps before, 34 cells added and 10 swapped,
+0.1 ps after routing; FE -32.3 ps, 47 swaps, +6.6 ps; the top +2.1 ps,
one swap, +6.1 ps.

The project's checks, against release run D (run 19's flow, the same as run
19e):

===========================================  ==========================  ==========================
Check                                        release run D               release run E
===========================================  ==========================  ==========================
clock tree pins over 60 ps, ROW (SS/TT/FF)   59 / 35 / 34, 100.3 ps      0 / 0 / 0, 51.4 ps
clock tree pins over 60 ps, FE               67 / 31 / 24, 118.5 ps      22 / 5 / 3, 130.0 ps
clock tree pins over 60 ps, top              4 / 0 / 0, 60.9 ps          0 / 0 / 0, 54.2 ps
flat setup at SS, 1.04 / 1.00 ns             +5.1 / +2.5 ps              +7.7 / +1.1 ps
flat hold at FF                              +4.9 ps                     +5.1 ps
partition register means, flat SS            4.7 ps apart                1.9 ps apart
flat insertion at SS, sink window            498.8 to 569.7, 71.0 ps     502.5 to 568.8, 66.3 ps
ROW register skew at SS                      34.2 ps                     39.3 ps (miss)
ROW SRAM lead, flat at SS                    26.5 to 28.6 ps             22.6 to 23.3 ps (miss)
FE register skew, flat at SS                 58.8 ps (miss)              60.5 ps (miss)
FE utilization                               68.9% (miss)                68.8% (miss)
ECO changes, ROW / FE / top                  0.01 / 0.00 / 0.00%         0.13 / 0.00 / 0.00%
scan shift, four-state                       pass                        pass
===========================================  ==========================  ==========================

Two figures that passed in release run D miss in release run E. ROW's
registers spread 39.3 ps at SS (287.1 to 326.4 ps, mean 311.7 ps): the
early side grew, 24.6 ps below the mean against 14.7 ps above it, after
the closing round padded 82 branches by whole BUFx2 cells (19.4 ps each)
up to its 25 ps window; what set the early registers was not traced. The
SRAM lead came out at 23.6 ps alone, where the round's estimate read 26.8
ps after its one threshold swap, which moved it by 8 ps: a swap that lands
within the window on the estimate can leave it routed. Both need a finer
step than one swap or one BUFx2.

The hand-off views (``make handoff handoff-eco`` on release run E) pass
``checks/pin_order.py`` in both revisions. Their clock tree path arcs, for
a rising edge, ``clk_core`` min and max, then ``clk_cfg``::

    SS  483.4, 562.3    249.3, 266.7
    TT  361.9, 419.9    182.7, 194.5
    FF  291.2, 348.4    143.9, 152.4

Where the top's placer put the statistics counters, read with a probe
script on the final databases of run 19e and release run D and on release
run E's filled database: all
442 cells of ``u_stats`` and all 32 of ``u_epoch`` north of FE, none south.

What was not checked
--------------------

- Runs 20a to 20e ran at four routing threads; their layouts differ from
  what the flow's eight give. Release run E is the one at the flow's own
  settings.
- FE's ``clk_core_regs`` tree: why the tree builder hangs registers 150 um
  from their leaf buffer in a partition 24.3 um high was not traced inside the
  tool; moving such registers to a nearer leaf of the same tree was not
  tried.
- The SRAM branch's threshold swap was judged on the closing round's
  estimate only; routed, the lead came out 3.2 ps shorter than the round
  read (release run E), and no finer step was tried.
- Which of ROW's branches set its early registers in release run E was
  not traced.

Recorded figures
----------------

``runs/signoff.csv`` was renewed from release run E's databases with
``signoff run signoff/LEVEL.toml --only
placement,routing,power,slack,constrained,exceptions --record`` for
``asd_top``, ``asd_row``, ``asd_top_eco`` and ``asd_row_eco`` (238 s for
the top; FE's figures did not move): setup at SS ROW +21.9 ps (+7.3 ps
before), the top +26.3 ps (+6.8 ps), at 1.00 ns ROW +0.1 ps (+0.7 ps) and
the top +6.3 ps (+11.2 ps); the top's wire 104,634 um (105,121 um).

Pictures
--------

Written by ``make LEVEL=... final-picture`` on release run E:
``runs/pictures/asd_top_route_20.png`` (the top's cells and routing without
its supply grid), ``asd_top_clock_20.png``, ``asd_row_clock_20.png`` and
``asd_fe_clock_20.png`` (each level's clock tree), and the README picture
``asd_top_small.png``.
