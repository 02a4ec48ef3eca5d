Run 29: tree nets judged by length and by side of FE, and ROW's upsizing moved to its first round
=================================================================================================

Release 1.5 (release run R, run 28) misses three of the project's clock
checks: FE's tree pins at 64.5 ps at SS, the top's at 82.4 ps, and ROW's
register skew at 36.7 ps against 35 ps. This run traces ROW's spread,
changes the tree stage and the closing rounds of ROW and the top (557977d,
9113e61), and lays main out again as release run S. Release run S had not
finished when this record was written; what it has measured is below, and
what it has not is listed at the end.

Runs:

- run 29d: ROW of 5337eb0 (release 1.5's flow) rebuilt by ``make
  LEVEL=asd_row final`` from an empty build folder, four threads (eight for
  routing), and read with ``runs/29_trace_skew.tcl``; FE of 5337eb0 built
  beside it to its global route and stopped there;
- runs 29a, 29b and 29c: the tree stage alone (``make LEVEL=... cts``) on
  release 1.5's placement of ROW and FE from the same build, with the
  length rule past the cap (29a), within the cap (29b), and within the cap
  with the driver move (29c, FE only);
- release run S: ``make -j4 signoff`` in a clean clone at 557977d with an
  empty build folder, started at 16:09; stopped at 17:44 in the top's
  global route, once the top's tree stage was seen to find no net across FE
  (section The top's tree stage); then ``make -j4 signoff`` in a clean
  clone at 9113e61 on the same build folder, started at 17:44;
- run 29e: the top's tree stage at 9113e61 alone (``make LEVEL=asd_top
  explore SCRIPT=flow/cts.tcl``) on release run S's placed top, read with
  ``runs/29_cross.tcl``;
- release run T: ``make -j4 signoff`` in a clean clone at 9113e61 with an
  empty build folder, started at 17:53 at the lowest CPU priority beside
  release run S.

ROW's spread in release 1.5 (run 29d)
-------------------------------------

Run 29d's ROW reads the same skew as release run R's (36.7 ps midway
between early and late arrival at SS). The early end of the spread is the
``eg_w2_word`` registers, the late end ``eg_read_valid`` and ``eg_host``::

    trace: early eg_w2_word[36]$_DFF_P_/CLK    mid 289.9 late 310.6
    trace: late  eg_read_valid$_SDFF_PP0_/CLK   mid 326.6 late 348.0
    trace: path to eg_w2_word[36]$_DFF_P_/CLK (mid 289.9)
    trace:   clkbuf_3_7__f_u_eg_update.u_w2_gate.gated_clk  BUFx12_ASAP7_75t_L   in 283.9 out 309.9
    trace:   clk_core_leaf_delay_169_04102                  BUFx2_ASAP7_75t_L    in 263.1 out 283.8
    trace:   clk_core_leaf_delay_169_14171                  BUFx5_ASAP7_75t_L    in 238.2 out 263.0
    trace:   clkbuf_0_u_eg_update.u_w2_gate.gated_clk       BUFx24_ASAP7_75t_SL  in 208.8 out 235.7
    trace:   u_eg_update.u_w2_gate.u_cell                   ICGx2_ASAP7_75t_L    in 184.8 out 208.4

``clkbuf_0_u_eg_update.u_w2_gate.gated_clk`` is one of the four tree
drivers that ROW's second closing round upsized, after that round's
threshold balance (``build/asd_row/logs/5_4_close_2.log``)::

    clock: 4 drivers of tree nets over 50 ps at SS upsized
    clock:   clkbuf_3_4_0_u_eg_update.u_w1_gate.gated_clk BUFx24_ASAP7_75t_SL 64.6 to 59.9 ps
    clock:   clkbuf_0_u_eg_update.u_w2_gate.gated_clk BUFx24_ASAP7_75t_SL 62.9 to 57.2 ps
    clock:   clkbuf_0_u_eg_hash.pair_clock BUFx24_ASAP7_75t_SL 59.5 to 54.4 ps
    clock:   clkbuf_3_3_0_u_eg_update.u_w1_gate.gated_clk BUFx24_ASAP7_75t_SL 56.7 to 52.4 ps

So the round balanced the tree and then sped up the branch of the spread's
early end, and nothing balanced it again. 557977d moves ``clockslew`` into
ROW's first round (``CLOSE_REPAIRS := clockslew clock design setup hold``),
ahead of that round's padding, and the second round's threshold balance
then reads the upsized tree on extracted parasitics. The late end lies
behind the first round's padding (``clk_core_close_delay_4_0``) and was
not changed.

The tree stage on release 1.5's placement (runs 29a to 29c)
-----------------------------------------------------------

557977d adds to ``repair_tree_slew`` a rule by length: a tree net whose
farthest load lies more than 50 um from its driver (``CTS_SLEW_LENGTH``)
is buffered whatever its placed estimate. Run 29a let the rule pass the
cap on the latest register; the stage's latest register after the slew
repair moved far later, which the balancing then carries to every
register:

=====  =====================  ==================  ==================
Level  Latest register, SS    Release 1.5's flow  Run 29a (past cap)
=====  =====================  ==================  ==================
ROW    after the slew repair  318.4 ps            401.4 ps
FE     after the slew repair  380.7 ps            437.7 ps
=====  =====================  ==================  ==================

Within the cap (run 29b), ROW's stage took the three long nets that the
estimate already had over 45 ps and left two (28.4 and 33.7 ps, 55.5 and
59.3 um) at the cap, with 16 slew buffers as before; FE's took 20 nets in
its first pass, 44 slew buffers against 34, and left two long nets at the
cap (``clknet_1_1_0_clk_core`` at 33.7 ps, ``net5935`` at 34.8 ps). Its
latest register after the repair came to 413.2 ps, within FE's 50 ps
allowance. The driver move (run 29c) then moved two of FE's drivers
towards their loads, one of them a slew buffer of the shape that missed in
release run R::

    clock: 2 drivers of tree nets over 50 um moved towards their loads
    clock:   clkbuf_1_1_0_clk_core moved 14.6 um, farthest load 64.9 to 50.2 um
    clock:   clk_core_slew_146332 moved 15.8 um, farthest load 71.8 to 56.0 um
    clock: registers after balancing: 7793, min 405.4, p5 407.9, p50 411.8, p95 417.9, max 423.4 ps

557977d keeps the rule within the cap, the move, and slew buffers off the
blocks.

The top's tree stage
--------------------

At 557977d release run S's top tree stage buffered no net across FE
(``pass 0 buffered 0 nets``). ``runs/29_cross.tcl`` on its tree stage's
database found 17 tree nets with loads across FE from their driver, 12 of
them with two or more, and one of those the partition branches' stem,
which the stage builds on purpose after the repair; the other 11 are the
statistics counters' root nets and two of ``clk_core_regs``. The tree
builder, run without regard to the blocks at the top, had stood buffers on
FE, where they lie on neither side, and they were legalised only after the
repair. 9113e61 legalises them first where a level names blocks (the top
only). Run 29e, the same tree stage at 9113e61 on release run S's placed
top (``build/asd_top/cts.log``)::

    clock: clk_core_slew takes clknet_0_u_stats.g_counter\[5\].counter_clk at 25.3 ps, farthest load 33.9 um from its driver, 2 loads across a block
    ...
    clock: clk_core_slew pass 0 buffered 11 nets, 11 buffers in all
    clock: registers after the slew repair: 2232, min 113.7, p5 257.2, p50 271.1, p95 295.8, max 333.7 ps
    clock: registers after balancing: 2232, min 325.6, p5 327.9, p50 332.0, p95 337.6, max 343.7 ps
    clock: clk_core_partition sized, target 569.4 ps, register means 560.3 568.3 559.2 576.7 565.8 565.2

The 11 buffers took the top's own registers 23 ps later before the
partition branches were hung (343.7 against 325.4 ps at their latest), and
the stage's padding of the top's own branch then took one delay cell fewer
to the same 569.4 ps target: the register means after the partition
branches are the same as at 557977d to within 2.4 ps (560.3 against
562.7 ps for the top's own). Release run S's top tree stage at 9113e61
wrote the same database as run 29e (SHA-256).

Release run S: ROW and FE
-------------------------

At 9113e61 ROW's and FE's tree stages ran again (``cts.tcl`` changed) and
wrote the same databases, so no later stage ran again but the stream files
(their rules go by file dates). ROW's first closing round::

      40 s  clockslew: 3 threshold swaps on drivers of tree nets over 50 ps at SS
      47 s  clockslew: 3 drivers of tree nets over 50 ps at SS upsized
     110 s  cells: 96 added, 0 removed, 0 swapped in place, 3 resized, 3 moved

and its second round found no tree net over 50 ps and balanced the
registers on the first round's extracted parasitics::

    clock: registers 304.5 to 334.7 ps at SS (30.2 ps), after 18 threshold swaps on tree buffers 307.9 to 332.9 ps (25.0 ps)

FE's first round swapped one driver (55.3 to 51.3 ps at SS) and moved
none. The project's checks on each partition alone (``checks/clock_tree.py
--levels LEVEL`` and ``checks/clock_slew.py --levels LEVEL``, out folders
under ``build/probe``), base revision:

===========================  ==================  ==================
Item                         ROW                 FE
===========================  ==================  ==================
register skew at SS          23.7 ps             25.9 ps
SRAM lead at SS              25.4 ps             -
insertion at SS, alone       269.3 to 311.1 ps   395.7 to 421.6 ps
tree pin slew at SS          51.5 ps, 0 over     51.2 ps, 0 over
tree pin slew at TT          36.6 ps, 0 over     45.7 ps, 0 over
tree pin slew at FF          32.2 ps, 0 over     44.9 ps, 0 over
clock_tree / clock_slew      PASS / PASS         PASS / PASS
===========================  ==================  ==================

Both modes read the same. ROW's worst pin is ``clk_core_sram_leaf_5/Y``,
FE's ``clkbuf_4_8_0_u_eg_classifier.u_host.gated_clock/A``. FE's registers
come about 30 ps later out of the tree stage than with release 1.5's flow
on the same placement (405.4 to 423.4 ps placed in run 29c against 372.2 to
392.3 ps in the tree stage of run 29d's build). At the top's tree stage
FE's branch, with no padding, sets the target for every branch (569.4 ps,
over the 560 ps floor of ``CLOCK_TARGET_PS``; the means above are the top's
own, FE's and ROW0 to ROW3's), so the macro's registers come about 9 ps
later there than the floor. The flat insertion, at most 583.1 ps at SS in
release 1.5 against the specification's 595 ps, has not been measured on
release run S.

Sign-off (``signoff run --release``, in ``make signoff``)::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

FE's sign-off in that make failed its record alone, on power (7.704 mW
against 7.368 mW recorded, 2% allowed; 8.011 against 7.662 mW at
1.00 ns). ``signoff run --only size,placement,routing,power,slack,constrained,exceptions
--record`` on both revisions wrote the new figures (ad83a02), and
``signoff run --release`` with them on the same databases, out folders
``build/signoff/full/rerun_asd_fe`` and ``rerun_asd_fe_eco``::

    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

FE's figures: setup +9.9 ps and +5.3 ps, hold +5.1 ps at both periods,
cell area 5,105.6 um2 (5,054.7 um2 in release 1.5), utilization 57.7%,
wire 282,268 um, static drop 0.34% and 0.36%.

ROW's figures: setup +13.1 ps and hold +4.9 ps at FF at 1.04 ns, setup
+0.3 ps and hold +5.2 ps at 1.00 ns, power 85.13 and 87.75 mW, static drop
0.84% and 0.87%, wire 196,808 um, utilization 55.4%. ROW's 1.00 ns round
ends +0.3 ps at SS with no margin of its own (release run R: +1.6 ps);
sign-off passed it, but nothing holds it from a sign-off miss of a few
tenths of a ps.

Pictures: ``runs/pictures/asd_row_clock_29.png`` and
``runs/pictures/asd_fe_clock_29_1.png`` to ``_3.png`` (``make final-picture``
on release run S's build).

What is open
------------

- Release run S's top: global route 3,211 s, detailed route 6,584 s with
  no violation left. ``runs/29_top_slew.tcl`` on its ``5_3_fill`` database
  and parasitics (slew at the loads of each tree net, SS, not the
  project's check, which on ROW's final database read 51.5 ps where this
  probe reads 40.1 ps)::

      probe: 647 tree nets, 4 with loads over 60 ps at SS
      probe: 73.1 ps at the loads of clknet_0_u_stats.g_counter\[11\].counter_clk
      probe: 69.8 ps at the loads of clknet_0_u_stats.g_counter\[0\].counter_clk
      probe: 64.0 ps at the loads of clknet_2_3_0_u_stats.g_counter\[1\].counter_clk
      probe: 61.6 ps at the loads of clknet_0_u_stats.g_counter\[2\].counter_clk

  The statistics counters' root nets, which now drive their near loads and
  one buffer across FE, still route slow; why (driver size, the M7 path
  over FE) was not traced. The top's closing rounds, its ``clockslew``
  among them, the top's and the flat clock checks, the top's sign-off, the
  hand-off and the project checks of the whole macro have not run. Until they do, the three items stay in
  ``signoff/pending`` and release 1.5 (626ad68) is the last finished
  layout.
- Release run S is not one ``make signoff`` from an empty build folder at
  one commit: its stages before the tree stage ran at 557977d. Release run
  T is, at 9113e61, and had reached the top's floorplan; at 9113e61 its
  FE sign-off is to fail the record on power as release run S's did, since
  the new figures came at ad83a02.
- The partition branches' stem at the top crosses FE to the ROW2 and ROW3
  trunks by design; its slew was met in release 1.5 and is not judged by
  the new rule, which runs before the partition branches are hung.
- ``CTS_SLEW_LENGTH`` (50 um) is set from one routed net (74.2 um, 64.5 ps
  at SS) and the square law, not from a sweep; nets left at the cap keep
  their length unless their driver can move.
