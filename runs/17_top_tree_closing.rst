Run 17: the top's tree, stray repair buffers and the partitions balanced on extracted parasitics
================================================================================================

Runs, all at four threads and eight for routing:

- a scratch judgement of the top's changes at the tree stage and at global
  route, on run 16's ROW and run 15's FE (``make LEVEL=asd_top explore``
  with each stage's script, in a build folder of its own);
- run 17a: ``make -j3 signoff`` in a worktree with the changes below and
  the top's ports left unbuffered where they meet a partition, ROW and FE
  rebuilt from their repair stage, the top from its floorplan (no commit;
  the port change is ``runs/17_unbuffered_ports.patch``);
- run 17b: ``make -j3 signoff`` in the same worktree at e4e839b, with the
  port buffers back, the top's first closing round balancing the
  partitions, a closing round that routes again while violations remain,
  and FE's 1.00 ns round at a 5 ps setup margin; the top's first closing
  round stopped on an unknown repair name, fixed in 8e99076, and the top
  was built again from that round;
- run 17d: the top's closing rounds and 1.00 ns revision again at eb916a6,
  in a build folder of its own, on run 17b's partitions (their databases,
  GDS and views byte for byte the same after their closing rounds ran
  again), the top's earlier stages copied from run 17b;
- a try with the top's closing rounds at a 25 ps setup margin, on run 17d's
  filled database, stopped after its first round, which ended as run
  17d's (setup +4.3 ps, hold +1.6 ps at FF), since the repair found no
  move on the descriptor inputs.

Causes found
------------

Repair buffers on the core's lowest row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16's top missed setup after its global route's repair by 215 ps and by
49.5 ps on the statistics counters' carry net across FE, with the middle
buffer at the die's south edge. A probe in the global route script on the
sizing try's tree-stage database listed the new buffers after each step::

    probe after_repair_design: 0 new buffers inside a partition, 0 at the south edge
    probe before_dpl: wire2414 BUFx6f_ASAP7_75t_L at 230.0 5.1 south edge
    probe before_dpl: 1 new buffers inside a partition, 11 at the south edge
    probe after_dpl: 0 new buffers inside a partition, 11 at the south edge

So the setup repair (``repair_timing``, whose rebuffering names its cells
``wire``) placed eleven buffers on the core's lowest row (y = 5.1 um)
before any legalisation, over 100 um from every pin of their nets:
``wire2414`` sits between ``wire2415`` at (186.0, 94.0) and ``wire2413`` at
(186.9, 124.7) um. Legalisation then keeps them there. The cause inside the
resizer was not traced further.

Every repair that adds cells now ends with ``pull_in_strays``
(``flow/strays.tcl``): a standard cell whose centre lies more than 30 um
outside the box of the other pins on its nets (nets of up to 64 pins) goes
to that box's centre, and the next legalisation places it at the nearest
row, in a logic region. Cells on a net with a port are left alone, since
the top's rows nearest its east and west pins lie at the die's corners.
Read without moving anything on release run B's routed top, 530 cells lay
more than 30 um from their nets: 526 port buffers, three placement repair
buffers (``wire11``, ``wire13``, ``wire15``, up to 66.9 um) and the head
of the top's register tree (61.3 um); FE and ROW had none.

Port buffers at the die's corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat setup at FE's classifier inputs missed by 35.1 ps (release run B). On
that path the top's port buffer ``input600`` stands at (345.2, 3.8) um, its
port ``eg_desc_header[66]`` at (347.1, 96.5) um and FE's pin beside the
port: the wire runs 93 um down to the corner and back (55.0 ps into the
port's 20.6 fF, 76.7 ps through the BUFx4 into 29 fF). The top has no rows
beside FE's ends, because rows narrower than 10.8 um are dropped, so that no
row misses every supply strap. Run 17a left the 542 ports wired straight to
a partition (both descriptors, the flag return and FE's scan ports)
without a port buffer: flat setup then passed (+6.73 ps at 1.04 ns, +0.86
ps at 1.00 ns), but sign-off's electrical check failed::

    FAIL  electrical   12 of 13 items passed, 141 s
            fail port_buffers: 542 ports meet logic with no buffer or pad between: eg_desc_header[0], ...

Sign-off wants a buffer at every port, so the change is not kept and the
buffers stand at the corners as before.

The routed tree against the placed one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree without obstruction-aware buffering (run 16's cause) and the
partition branches' last delay cells sized to the nearest mean put the
register means within 10.8 ps of each other on the placed tree of run 17a
(top's own 563.6, FE 552.8, ROWs 559.7 to 560.8 ps at SS). Routed, flat,
they lay 49.3 ps apart (top's own 547.0, FE 497.7, ROWs 516.6 to 529.7 ps,
midpoints of early and late arrival): at the partitions' clock pins the
routed top arrives 6 ps (FE) and 14 to 22 ps (ROWs) earlier than the
placed estimate, and the statistics counters' registers came out up to
618.9 ps, 72 ps after the top's mean. The first closing round therefore
swaps the delay cells ahead of registers more than 40 ps after the top's
mean to SLVT, and pads each partition's branch ahead of its leaf buffer
with delay cells, the last one sized, to the top's own mean on the
extracted parasitics. On run 17a's filled database, as read::

    clock: clk_core_partition_close top's own registers 568.8 ps at SS; u_fe 527.2 to 568.4 ps (2 cells); u_row0 539.7 to 576.1 ps (2 cells); u_row1 537.9 to 574.0 ps (2 cells); u_row2 537.7 to 574.1 ps (2 cells); u_row3 546.1 to 568.8 ps (1 cells)

(late arrivals at SS; the flat check takes the midpoint of early and late).

Router violations left by a closing round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 17a's first closing round at the top (143 cells) stopped its detailed
route with DRT-1231 at ``epoch[1]$_SDFFE_PP0P_/SE``, routed that net again
and ended with 70 violations in the record queue's region (39 shorts, 15
end-of-line keep-outs, 6 spacing, 4 cut spacing and others); the round
recorded them and went on. Sign-off's routing and DRC checks passed on that
layout (0 router violations read, deck clean on the windows it ran), but
one more detailed route on the round's database ended with none in 115 s.
The round now routes again while violations remain, up to three times, and
fails if any is left.

FE's 1.00 ns round
~~~~~~~~~~~~~~~~~~

FE was rebuilt in run 17a (the flow's stage scripts changed) as a new
layout. Its 1.00 ns round of threshold swaps left setup at +0.5 ps in the
flow and -0.36 ps at sign-off (``setup/func/SS``, ``cfg_addr[4]`` to
``u_config.read_rule[13]``); with a 5 ps setup margin, as the top's round
has since run 16, it read +5.4 ps in the flow and passed sign-off (+5.4
ps). Run 17b rebuilt FE again, another new layout, whose round swapped 36
cells to SLVT and signed off at +5.1 ps.

Judged at the tree stage and global route
-----------------------------------------

==========================================  ===========  =============  =============
Top, at SS                                  run 15       scratch        run 17a
==========================================  ===========  =============  =============
top's own registers after the tree builder  p50 463.8    p50 261.9      p50 263.9
partition means on the placed tree          22.9 apart   9.5 apart      10.8 apart
tree stage after repair, setup / hold       +4.5 / -3.7  +18.5 / +5.3   +26.4 / +4.5
tree stage hold buffers                     383          165            271
global route before repair, setup           -            -35.3          -103.4
global route after repair, setup / hold     +2.75 / -    +2.44 / +4.87  +8.40 / +3.70
cells moved back by pull_in_strays          -            12             16
cells left over 30 um after legalisation    -            0              -
clock input pins over 60 ps (placed tree)   64           6              -
==========================================  ===========  =============  =============

Neither the scratch top nor run 17a had port buffers on the 542 direct
ports; run 15's figures are from its own records. The clock input pins of
run 17a's placed tree were not judged separately.

Run 17a, signed off and judged (not kept)
-----------------------------------------

::

    SIGNOFF PASS asd_row: 28 passed; ...          (ROW byte for byte run 16's, row27)
    SIGNOFF PASS asd_row_eco: 29 passed; ...
    SIGNOFF PASS asd_fe: 27 passed; ...
    SIGNOFF FAIL asd_fe_eco (not signed off): 27 passed; failed: slack; ...
    SIGNOFF FAIL asd_top (not signed off): 27 passed; failed: electrical, record; ...

The top failed on the unbuffered ports and on ``record`` (its figures were
not yet in ``runs/signoff.csv``); its setup was +13.3 ps and hold +5.0 ps,
its clock pin slew 42.1 ps, its static drop 1.13%.

Run 17b
-------

With the port buffers back, the top's global route ended at setup +6.80 ps
and hold +3.44 ps (4 stray cells moved back), and its first closing round
routed with no violation. In that round the skew swaps reached the delay
chain at the head of the top's register tree, which took all the top's
registers 38 ps earlier (mean 560.1 to 522.4 ps at SS, read again on the
filled database with clk_core registers only: 570.2 ps), while 256
statistics registers stayed over the 40 ps limit; the partition padding
then found every partition later than the top and added nothing::

    skew: 34 delay cells swapped to SLVT in place, 256 registers left over the limit with no cell to swap; registers 303.0 to 639.5 ps at SS, mean 522.4 ps
    clock: clk_core_partition_close top's own registers 522.4 ps at SS; u_fe 526.3 to 526.3 ps (0 cells); u_row0 546.3 to 546.3 ps (0 cells); ...

Its own checks read flat setup -58.2 ps at FE's classifier inputs (the
partitions 39.7 ps apart, FE earliest), flat hold met (+3.24 ps at FF), and
its 1.00 ns round left setup at -4.5 ps in the flow; ``asd_top_eco`` failed
sign-off on ``output_setup/func/SS`` (``u_fe/fl_flag`` to ``fl_flag``, -4.1
ps) and ``asd_top`` on ``record`` only (cell area 1,485.4 against 1,566.4
um2 recorded, wire 221,040 against 240,710 um). eb916a6 keeps the top's
head and partition branches out of the skew swaps and balances against the
top's clk_core registers alone.

Run 17d
-------

::

    skew: 25 delay cells swapped to SLVT in place, 256 registers left over the limit with no cell to swap; registers 303.0 to 677.5 ps at SS, mean 558.9 ps
    clock: clk_core_partition_close top's own registers 569.0 ps at SS; u_fe 526.2 to 568.8 ps (2 cells); u_row0 546.2 to 569.0 ps (1 cells); u_row1 549.9 to 569.0 ps (1 cells); u_row2 537.5 to 573.8 ps (2 cells); u_row3 537.8 to 573.9 ps (2 cells)
    after routing (extracted afresh)   setup  4.3 ps (0 failing) at ss, hold  1.6 ps at ff, 26.4 ps at ss    (round 1: 90 cells, 0 router violations)
    after routing (extracted afresh)   setup  4.3 ps (0 failing) at ss, hold 10.0 ps at ff, 26.4 ps at ss    (round 2: RVT swaps)
    1.00 ns round: before -15.7 ps (2 failing), after the edits +7.6 ps as estimated, after routing -25.9 ps (1 failing) at ss

The 1.00 ns round's misses are the descriptor inputs into FE
(``u_fe/eg_desc_header[166]``, ``u_fe/ig_desc_header[232]``): their
budget shrinks by 22 ps at 1.00 ns (an arrival 18 ps earlier against a
period 40 ps shorter), the base leaves them at +4.3 ps, and the round's
resized port buffers, legalised again at the die's corners, routed 33 ps
worse than it had estimated. A 25 ps setup margin in the base's rounds
found no move on these paths (try above).

Run 17d signed off and judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ROW and FE are run 17b's databases, signed off in run 17b's worktree
(``signoff run --release``, ROW byte for byte run 16's ``row27``); their
runs were copied into run 17d's build folder, so that the top's levels
check and its power figure read them. A first sign-off of the top in run
17d's own folder, before they were copied, failed ``levels`` ("no run of
its own has judged this GDS") and read 2.08 mW of power without the
partitions.

::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL asd_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL asd_top_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, antenna, rebuilt, faults
            fail output_setup/func/SS: -0.025456 ns (at least 0), u_fe/fl_flag to fl_flag; 1 of 249 endpoints miss

``record`` failed because the top's layout moved its recorded figures (cell
area 1,485.5 against 1,566.4 um2, wire 220,549 against 240,710 um, and at
1.00 ns the slack): the six configurations' figures were then renewed in
``runs/signoff.csv`` with ``signoff run --only
placement,routing,power,slack,constrained,exceptions --record``, and the
top's power again with ``--only levels,power --record`` in the folder
beside its partitions' runs (away from them, the power check counted no
partition and read 2.08 mW). Every other check of ``asd_top`` passed, so
the base top meets sign-off but for that bookkeeping; no full
``--release`` run read the renewed file.

==========================  ============  ============  ============
Sign-off, run 17            ROW           FE            top
==========================  ============  ============  ============
setup at SS, 1.04 ns        +7.3 ps       +7.6 ps       +4.7 ps
hold, worst corner          +5.2 ps       +4.2 ps       +10.0 ps
clock pin slew at TT        26.6 ps       39.5 ps       25.7 ps
static drop                 0.84%         0.93%         1.13%
setup at SS, 1.00 ns        +0.7 ps       +5.1 ps       -25.5 ps
hold, 1.00 ns               +5.2 ps       +4.2 ps       +10.0 ps
static drop, 1.00 ns        0.87%         0.97%         1.16%
==========================  ============  ============  ============

The project's checks on run 17d against release run B:

=========================================  ===================  ===================
Figure                                     release (run B)      run 17d
=========================================  ===================  ===================
flat setup at SS, 1.04 ns                  -35.1 ps (73)        -24.8 ps (14)
flat setup at SS, 1.00 ns                  -55.6 ps (140)       -49.7 ps (40)
flat hold at FF                            -1.5 ps (8)          +2.5 ps
flat hold at SS                            -0.2 ps (1)          +15.5 ps
partition register means flat at SS        33.3 ps apart        22.1 ps apart
flat insertion at SS                       469.2 to 627.6 ps    516.0 to 637.2 ps
flat sink window at SS / TT                158.4 / 129.8 ps     121.2 / 106.3 ps
FE register skew flat at SS                59.0 ps              58.9 ps
SRAM lead alone / flat at SS               46.6 / 47.8-49.5 ps  27.4 / 28.6-30.4 ps
top clock tree pins at TT (worst, count)   310.1 ps (84)        113.4 ps (28)
FE utilization                             68.9%                68.9%
=========================================  ===================  ===================

``make four-state`` and ``make scan-shift`` passed; the ECO changes are
0.01%, 0.00% and 0.39% of the instances. Flat timing, clock tree, clock
slew and targets fail, each in ``signoff/pending``.

What went unchecked
-------------------

- No ``make -j3 signoff`` ran from a clean checkout at eb916a6: run 17d
  reused run 17b's partitions and the top's stages up to its filled
  database (the same content that eb916a6 gives them), and its partitions'
  sign-off runs come from run 17b's worktree.
- Runs 17a to 17d ran in worktrees, where the lock check is not applicable;
  ``signoff lock`` in the working copy passes.
- The hand-off views were not written from run 17; ``doc/integration.rst``
  stays release 1.0's.
- The placed tree of run 17b and 17d was not judged pin by pin (the scratch
  judgement was); the routed top was read by the project's checks.
- Why the resizer places buffers on the core's lowest row was not traced
  inside the tool.
- The top's closing round pads the partitions against late arrivals at SS
  only; TT and FF were read by the check, not balanced.
