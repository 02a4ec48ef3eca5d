Run 31: release run U's clock misses, and main laid out with their mends
=========================================================================

Release run U (run 30, ``make -j4 signoff`` at d6d65fc) missed three clock
items of the specification's budget table at SS: one tree pin of the top at
65.6 ps (limit 60 ps, the top alone and flat), the SRAM lead flat at 24.3 to
24.5 ps (25 to 30 ps) and the partitions' register means 15.1 ps apart with
the top's own (at most 15 ps). This run traces the second and third, mends
them, and lays out main with the mend of the first (10bd4e0, the top's
clock gates twinned across FE) in one layout.

Runs:

- run 31a: ``runs/31_lead_edge.tcl`` on release run U's ROW (``final.v``
  and ``final.spef``), ``sta`` at SS, the lead behind five driving cells at
  ``clk_core``;
- run 31b: ROW's second closing round alone at 16e5b6d (``make
  LEVEL=asd_row explore SCRIPT=flow/eco.tcl`` with the round's repairs) on
  release run U's ``5_4_close_1``;
- run 31c: the top's second closing round alone at 16e5b6d (``drive
  partitionsvt holdvt``) on release run U's ``5_4_close_1``, then the finish
  stage alone and ``checks/clock_tree.py --levels asd_top`` on it, with
  release run U's partitions;
- release run V: ``make -j4 signoff`` in a clean clone at 16e5b6d, four
  threads (eight for routing), on a build folder that started as a copy of
  release run U's (d6d65fc); the flow redid each stage whose stamped inputs
  changed (section Build);
- run 31d: ``make LEVEL=asd_row final abstract eco eco-abstract`` in a clean
  clone at 16e5b6d with an empty build folder, compared with release run V's
  ROW by ``checks/compare_builds.py``.

The SRAM lead flat
------------------

ROW's second closing round sets the SRAM lead by threshold swaps on the SRAM
branch against the clock edge of ROW's own constraints, a ``BUFx4`` driving
``clk_core``, 35.4 ps at the first tree buffer at SS. The lead depends on
that edge. Run 31a on release run U's ROW::

    lead_edge: BUFx2_ASAP7_75t_L  edge  54.3 ps at clkbuf_0_clk_core/A, registers 311.99 ps, lead 26.69 ps
    lead_edge: BUFx4_ASAP7_75t_L  edge  35.4 ps at clkbuf_0_clk_core/A, registers 299.04 ps, lead 25.36 ps
    lead_edge: BUFx8_ASAP7_75t_L  edge  25.0 ps at clkbuf_0_clk_core/A, registers 290.37 ps, lead 24.61 ps
    lead_edge: BUFx12_ASAP7_75t_L edge  21.8 ps at clkbuf_0_clk_core/A, registers 287.98 ps, lead 24.38 ps
    lead_edge: BUFx24_ASAP7_75t_L edge  18.5 ps at clkbuf_0_clk_core/A, registers 285.05 ps, lead 24.25 ps

The top's tree delivers 13 to 18 ps at the ROWs' clock pins, so the lead
flat is about 1.1 ps shorter than alone: 25.4 ps alone and 24.3 to 24.5 ps
flat in release run U. The round stopped at the first swap inside its
window of 2.5 ps around 27.5 ps. ROW now narrows the window to 1.0 ps
(``SRAM_LEAD_WINDOW_PS`` in ``flow/config/asd_row.mk``). Run 31b::

    clock: SRAM lead 20.2 ps midway between early and late at SS against 27.5 (within 1.0); 2 threshold swaps on 6 cells of the branch, lead now 28.9 ps: clk_core_sram_root BUFx12_ASAP7_75t_SL, clk_core_sram_delay_34228 BUFx4_ASAP7_75t_SL

No swap brought it within 1.0 ps, and the round kept the closest, 28.9 ps.

The skew between partitions
---------------------------

The top's first closing round pads each partition's branch against the top's
own register mean with its new nets unextracted; release run U's round read
the means 12.2 ps apart on its own figure (late arrivals), and flat timing
read them 15.1 ps apart midway between early and late (u_row1 527.1 ps,
u_row3 542.2 ps). The top's second round now takes the repair
``partitionsvt`` (``balance_partitions_vt`` in ``flow/clock_close.tcl``):
on the first round's extracted parasitics, each buffer of a partition's own
branch is tried at each threshold, and the swap that narrows the spread most
stays, until the means lie within 7.5 ps on the round's figure. It runs ahead
of the incremental global route, so no wire changes. Run 31c::

    clock: partition means own 570.9, u_fe 566.7, u_row0 573.5, u_row1 564.1, u_row2 578.9, u_row3 580.3 ps at SS, 16.2 ps apart, against 7.5; 4 threshold swaps on 26 branch cells, now own 570.9, u_fe 575.3, u_row0 573.4, u_row1 574.3, u_row2 575.2, u_row3 576.6 ps, 5.7 ps apart
      cells: 0 added, 0 removed, 5 swapped in place, 0 resized, 0 moved
      nets: 0 with changed or moved pins, 0 without a wire to route
      after routing (extracted afresh)  setup 5.3 ps (0 failing, tns 0.0) at ss, hold 10.0 ps at ff (0 failing)

and flat (``checks/clock_tree.py`` at SS, release run U's partitions)::

    u_row0 535.7, u_row1 536.6, u_row2 537.4, u_row3 538.8, u_fe 538.7, own 535.9
    PASS  flat SS partition skew  register means 535.7 to 538.8 ps, 3.1 ps apart with the top's own (at most 15)

A first try of the same repair, placed after the incremental global route
had started, left the nets of all 26 tried cells unrouted and took 50
minutes in the detailed router; the repair stands ahead of it.

Build
-----

Release run V started at 08:31 in a clean clone at 16e5b6d, with ``build``
a link to a copy of release run U's build folder. Every stage whose stamp
changed ran again: ROW's and FE's tree stages (``flow/clock.tcl`` and
``flow/cts.tcl`` changed at 10bd4e0), which wrote the same databases as
release run U, so their global and detailed routes did not run again; their
closing rounds (``flow/eco.tcl``, ``flow/clock_close.tcl``), which for FE
wrote the same database again; everything after ROW's closing round; and
the top from its global placement on, since ROW's views changed. The top's
floorplan stage wrote release run U's database again, so its later
floorplan stages did not run. Times in seconds (``build/LEVEL/logs/times.txt``)::

    asd_row  4_cts 548, 5_4_close_1 1225, 5_4_close_2 180, eco_1_route 1135
    asd_fe   4_cts 986, 5_4_close_1 227, 5_4_close_2 391, eco_1_route 175
    asd_top  3_1_gplace 113, 4_cts 468, 5_1_groute 3177, 5_2_droute 4253, 5_4_close_1 3141, 5_4_close_2 143, eco_1_route 72

Run 31d built ROW and FE in both revisions, and the top up to its tree
stage, from an empty build folder in a clean clone at 16e5b6d.
``checks/compare_builds.py`` against release run V::

    compare_builds: FAIL, 22 of 24 files the same, 2 differ, 0 missing    (asd_row)
    compare_builds: FAIL, 22 of 24 files the same, 2 differ, 0 missing    (asd_fe)

In both, only ``final.odb`` and ``eco/final.odb`` differ; the DEF,
netlists, GDS, parasitics, LEF, Liberty views and latency tables agree. ROW's
databases agree up to the tree stage and differ from the global route
stage on, whose DEF and parasitics agree (``5_3_fill.def`` and
``5_3_fill.spef`` the same; ``5_4_close_1.spef`` differs in its date line
alone). The top's ``synth.v``, ``2_1_floorplan``, ``2_6_pdn``,
``3_1_gplace``, ``3_3_repair``, ``3_place`` and ``4_cts`` databases are the
same byte for byte. The top was not routed in run 31d, so no ``make
signoff`` from an empty build folder has run at 16e5b6d.

Results
-------

Sign-off (``signoff run --release``)::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

The top's sign-off, in both revisions, was in its DRC check (about 73 of
154 windows) when the machine that ran it was shut down, and no verdict
was written for ``asd_top`` or ``asd_top_eco``. Of the top's checks that
had ended by then, the electrical (13 of 13 items), slack (36 of 36), LVS
(7 of 7), routing, parasitics, macros, corners, SDC, power, coverage,
bench, RTL, gate-level simulation and IR drop checks passed, as printed
by the run; their reports went with the build folder.

The lock is not applicable in the clean clone, as it lies outside the
repository; ``signoff lock`` in the working copy passes.

The project's checks, base revision (the 1.00 ns revision in brackets
where it differs):

====================================  ==============================  ==============================
Item                                  Release run U (d6d65fc)         Release run V (16e5b6d)
====================================  ==============================  ==============================
Top tree pins over 60 ps at SS        1, 65.6 ps                      2, 76.2 ps (TT 74.9, FF 75.7)
ROW, FE tree pin slew at SS           51.5, 51.2 ps                   51.5, 51.2 ps
SRAM lead, ROW alone                  25.4 ps                         28.9 ps
SRAM lead flat                        24.3 to 24.5 ps                 27.7 to 28.9 ps
Partitions' means flat, spread        527.1 to 542.2 ps, 15.1 ps      543.3 to 550.4 ps, 7.2 ps
Register skew ROW, FE                 23.7, 25.9 ps                   23.7, 25.9 ps
Flat insertion, window at SS          498.3 to 569.4 ps, 71.2 ps      510.0 to 566.0 ps, 56.0 ps
Flat setup at SS                      +4.8 ps                         +1.3 ps (+0.3 ps)
Flat hold at FF                       +4.9 ps                         +4.9 ps (+5.2 ps)
Targets, scan shift, four-state       pass                            pass
====================================  ==============================  ==============================

``make clock-tree`` and ``make eco-clock-tree`` pass 43 of 43 items each,
``make flat-timing`` and ``make eco-flat-timing`` 11 of 11, the targets 10
of 10 and 3 of 3. ``make clock-slew`` and ``make eco-clock-slew`` fail 12 of
24 items each::

    FAIL  asd_top SS func slew      worst 76.2 ps (at most 60) at clk_core_partition_delay_3_21587/A (buffer); 2 of 3587 pins over (buffer 2)
    FAIL  flat SS func slew         worst 76.2 ps (at most 60) at clk_core_partition_delay_3_21587/A (buffer); 2 of 39089 pins over (buffer 2)
    PASS  asd_row SS func slew      worst 51.5 ps (at most 60) at clk_core_sram_leaf_5/Y (buffer); 0 of 5788 pins over
    PASS  asd_fe SS func slew       worst 51.2 ps (at most 60) at clkbuf_4_8_0_u_eg_classifier.u_host.gated_clock/A (buffer); 0 of 12360 pins over

and the same pin at TT (74.9 ps) and FF (75.7 ps), in both modes. ``make
handoff handoff-eco`` wrote both revisions' views; ``checks/pin_order.py``
passes them (4 of 4 items).

The top's closing rounds::

    round 1  after routing (extracted afresh)  setup 3.4 ps (0 failing) at ss, hold 9.0 ps at ff (0 failing)
    round 2  clock: partition means own 580.4, u_fe 587.7, u_row0 579.2, u_row1 588.9, u_row2 590.4, u_row3 589.6 ps at SS, 11.2 ps apart, against 7.5;
             5 threshold swaps on 28 branch cells, now own 580.4, u_fe 587.7, u_row0 581.7, u_row1 584.5, u_row2 586.7, u_row3 586.0 ps, 7.2 ps apart
    round 2  after routing (extracted afresh)  setup 3.4 ps (0 failing) at ss, hold 10.0 ps at ff (0 failing)
    1.00 ns  after routing (extracted afresh)  setup 10.0 ps (0 failing) at ss, hold 10.0 ps at ff (0 failing)

The twinned gates
-----------------

The top's tree stage twinned nine clock gates (``clock: 9 clock gates
twinned across blocks``), as in run 30e, and ``runs/30_sides.tcl`` on the
tree stage's database reads the same 8 tree nets across FE, none of them a
gated tree's. Sign-off's ``equiv`` and ``gatesim`` checks compare the final
netlist, with the twins, to the synthesised netlist and run the benches on
it; their results for release run V's top were not read (section
Results).

The slow stem net
-----------------

``runs/29_top_slew.tcl`` on the routed top before its closing rounds
(``5_3_fill``) reads two tree nets over 60 ps at SS, where run 30e's global
route alone had read the second at 64.1 ps::

    probe: 671 tree nets, 2 with loads over 60 ps at SS
    probe: 86.9 ps at the loads of clk_core_partition_stem_clock
    probe: 62.8 ps at the loads of clknet_2_0_0_clk_core_regs

The first closing round swapped both drivers to SLVT and upsized them to
``BUFx24_ASAP7_75t_SL``::

    clock:   clk_core_partition_stem BUFx12_ASAP7_75t_SL 86.9 to 84.2 ps
    clock:   clkbuf_2_0_0_clk_core_regs BUFx12_ASAP7_75t_SL 62.8 to 60.1 ps
    clock:   clk_core_partition_stem BUFx24_ASAP7_75t_SL 84.2 to 79.2 ps
    clock:   clkbuf_2_0_0_clk_core_regs BUFx24_ASAP7_75t_SL 60.1 to 55.3 ps

which mends the second and leaves the first at 76.2 ps after its reroute.
``clk_core_partition_stem_clock`` runs from the stem buffer at (173.7,
148.8) um, north of FE (y = 94.1 to 122.8 um), to three loads north of FE
and two delay cells at (173.7, 86.1) and (173.7, 86.4) um south of it. It
keeps the tree's rule of twice the spacing. The placement is release run
U's, but the routes differ (``final.def``, wire by layer in um)::

    release run U  M4 10.7, M5 30.4, M6 13.6, M7 32.2: 88.5 um, across FE at x = 185.4 um
    release run V  M4 46.0, M5 34.4, M6 33.9, M7 32.9: 149.6 um, across FE at x = 212.6 um

(``runs/pictures/asd_top_clock_31_stem.png``, drawn with
``runs/30_crossing_picture.tcl`` on the final database; the whole tree in
``runs/pictures/asd_top_clock_31.png``, from ``make LEVEL=asd_top
final-picture``). The logic column
between ROW0 and ROW1, and between ROW2 and ROW3, spans x = 160 to 187 um.
Counted in release run V's ``5_3_fill.def``, the M7 wires across FE's
middle number 11 to 17 in each 5 um of x from 155 to 190 um, against about
78 tracks at the M7 pitch, so the detailed route has room in the column; the
global router, which with the twins has other nets to place there, chose
the detour. How its capacity there is counted for a net with the spacing
rule was not traced.

Open
----

- The top's two tree pins over 60 ps (``signoff/pending``, clock_slew).
  Not tried: a crossing of FE kept for the tree nets in the global route,
  and the stem net without its spacing rule. Each needs the top routed
  again (global route about 53 minutes, detailed route about 70 minutes on
  this machine in release run V, with other runs beside it).
- No ``make signoff`` from an empty build folder has run at 16e5b6d (run
  31d reached the top's tree stage).
- Release run V's flat setup at SS is +1.3 ps at 1.04 ns and +0.3 ps at
  1.00 ns, against +4.8 ps and +3.5 ps in release runs U and R; both are met.
