Run 32: the top's tree nets across FE routed ahead of the rest
==============================================================

Release run V (run 31) left two tree pins of the top at 76.2 ps at SS,
the two loads south of FE of the partitions' stem net, which the global
router led 39 um east of the logic column to cross FE. This run routes the
top's tree nets across FE before the rest, so that they cross straight,
and lays the design out with it.

Runs:

- release run W: ``make -j4 signoff`` in a clean clone with an empty build
  folder, four threads (eight for routing), started at 13:37 at a commit
  with 16e5b6d's design and flow (its other changes were to documents and
  were not kept). It built and signed off ROW and FE in both revisions and
  the top up to its tree stage, and was stopped in the top's global route
  stage;
- run 32a: the new stage alone (``make LEVEL=asd_top explore
  SCRIPT=flow/route_clocks.tcl``) on release run W's tree stage;
- release run W2: ``make -j4 signoff`` at 85e6861 in the same clone and
  build folder, started at 14:37. The stamps ran no stage of ROW and FE and
  none of the top up to its tree stage again, so the top ran from the new
  stage on. ROW's and FE's sign-offs ran again;
- release run Y: ``make -j4 signoff`` at 85e6861 in a clean clone with an
  empty build folder, started at 14:35 beside release run W2 at the
  lowest CPU priority. It ended with status 0 after 10,520 s (2:55:20).

The stage
---------

Before the global route stage, ``flow/route_clocks.tcl`` (stage
``5_0_clocks``, where ``ROUTE_CLOCKS_FIRST`` is 1, the top alone) picks
each tree net that runs between tree cells and has loads across a
partition from its driver, routes these nets alone, globally and in
detail, and writes their wires into the database. The global router then
skips a net that has wires and counts the wires as blockage, and the
global route stage holds these nets' cells in place through its
legalisations. Nets that feed registers or blocks across a partition are
left to the global router, since a later resize of a register would move
a pin under such a wire; on this placement there are none. Run 32a, eight
nets, 1.5 minutes, no violation::

    route_clocks: 8 tree nets across a partition: clk_core_partition_stem, clknet_0_clk_core, clknet_1_0__leaf_clk_core, net1342, clknet_leaf_5_clk_core, clknet_2_1_0_clk_core_regs, clknet_2_0_0_clk_core_regs, clknet_4_5__leaf_clk_core_regs
    Net clk_core_partition_stem detailed route wire length: 67.12um

The global route stage's incremental route after its repairs destroyed the
wires of four of the eight nets (``route_global: 4 of 8 nets routed ahead
keep their wires``) and routed them again. Their guides still cross FE
straight, at x = 171.6 um (the stem net, whose driver stands at
x = 174.3 um) and 180.1 to 180.7 um. The global route had no overflow
before its repairs. Which change of the repairs marked the four nets was
not traced.

Results
-------

On the routed top before its closing rounds (``5_3_fill``),
``runs/29_top_slew.tcl`` reads no tree net over 60 ps at SS, and
``runs/30_sides.tcl`` reads the eight nets across FE at 20.0 to 37.9 ps::

    probe: 671 tree nets, 0 with loads over 60 ps at SS
    probe: 57.6 ps at the loads of clk_core_partition_registers_clock
    probe: clk_core_partition_stem_clock  driver clk_core_partition_stem BUFx12_ASAP7_75t_L N at (174.3, 148.9), loads N 3 S 2, rule clk_core_partition_spacing, 37.0 ps at SS

The stem net (``clk_core_partition_stem`` up to the detailed route,
``clk_core_partition_stem_clock`` from the finish stage on) now crosses FE
beside its driver (``runs/pictures/asd_top_clock_32_stem.png``, drawn with
``runs/30_crossing_picture.tcl`` on ``5_3_fill``). The first closing round
swaps and upsizes the driver of the slowest tree net, the head of the
top's own register tree, which does not cross FE and reads 55.0 ps at
``clkbuf_0_clk_core/A`` at the end::

    clock:   clk_core_partition_registers BUFx12_ASAP7_75t_SL 57.6 to 55.5 ps
    clock:   clk_core_partition_registers BUFx16f_ASAP7_75t_SL 55.5 to 52.4 ps

The top's closing rounds::

    round 1  cells: 65 added, 0 removed, 1 swapped in place, 1 resized, 1 moved
    round 1  after routing (extracted afresh)  setup 6.6 ps (0 failing) at ss, hold 10.1 ps at ff (0 failing)
    round 2  clock: partition means own 576.4, u_fe 582.2, u_row0 575.8, u_row1 580.0, u_row2 578.4, u_row3 570.5 ps at SS, 11.7 ps apart, against 7.5;
             1 threshold swaps on 28 branch cells, now ... 6.4 ps apart: clk_core_partition_delay_4_21588 BUFx12_ASAP7_75t_R
    round 2  after routing (extracted afresh)  setup 6.6 ps (0 failing) at ss, hold 10.1 ps at ff (0 failing)
    1.00 ns  threshold swaps: 11 cells to SLVT; after routing (extracted afresh) setup 12.3 ps (0 failing) at ss, hold 10.1 ps at ff

The first round's detailed route left 189 violations after the rerun at
a pin without an access point (DRT-1231), and its new session cleared
them, as in release run V. The stem net's final route is 68.5 um (M5
23.5 um, M7 38.4 um, ``final.def``), across FE on M7 at x = 172.1 um.

Sign-off (``signoff run --release``)::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

in release run Y, as in release run W2. The top reads setup +8.7 ps at
1.04 ns and +12.3 ps at 1.00 ns, hold +10.1 ps, the sinks' clock pins at
most 27.7 ps at TT, static drop 1.04% and 1.07%, and 349.8 and 360.6 mW;
its electrical check passes 13 of 13 items in each revision. The lock is
not applicable in the clean clones; ``signoff lock`` in the working copy
passes.

``checks/compare_builds.py`` between release runs W2 and Y: ROW and FE 24
of 24 files the same, the top 17 of 17 that both have (the top's 1.00 ns
views, which ``make signoff`` does not write, are missing in both).

The project's checks pass in both revisions: ``make clock-slew`` 24 of 24
items, ``make clock-tree`` 43 of 43, ``make flat-timing`` 11 of 11, the
targets 10 of 10 and 3 of 3, scan shift through all 28 chains and the
four-state run::

    PASS  asd_top SS func slew      worst 55.0 ps (at most 60) at clkbuf_0_clk_core/A (buffer); 0 of 3587 pins over
    PASS  flat SS func slew         worst 55.0 ps (at most 60) at clkbuf_0_clk_core/A (buffer); 0 of 39089 pins over
    PASS  flat SS u_row0 SRAM lead        29.3 ps before the registers' mean (25 to 30)
    PASS  flat SS partition skew          register means 537.6 to 545.1 ps, 7.5 ps apart with the top's own (at most 15)
    PASS  flat SS insertion               503.9 to 560.6 ps (at most 595), late arrival at most 596.7 ps
    PASS  setup func SS           flat worst +3.61 ps at u_record_queue.g_entry[3].u_entry_gate.u_cell/ENA
    PASS  hold func FF            flat worst +4.90 ps at u_row0/eg_w2_word[41]$_DFF_P_/SI

====================================  ==============================  ==============================
Item                                  Release run V (16e5b6d)         Release run Y (85e6861)
====================================  ==============================  ==============================
Stem net's wire                       149.6 um, across FE at 212.6    68.5 um, across FE at 172.1
Top tree pins over 60 ps at SS        2, 76.2 ps (TT 74.9, FF 75.7)   0, worst 55.0 ps (TT 52.8, FF 52.1)
ROW, FE tree pin slew at SS           51.5, 51.2 ps                   51.5, 51.2 ps
SRAM lead, ROW alone                  28.9 ps                         28.9 ps
SRAM lead flat                        27.7 to 28.9 ps                 27.7 to 29.3 ps
Partitions' means flat, spread        543.3 to 550.4 ps, 7.2 ps       537.6 to 545.1 ps, 7.5 ps
Register skew ROW, FE                 23.7, 25.9 ps                   23.7, 25.9 ps
Flat insertion, window at SS          510.0 to 566.0 ps, 56.0 ps      503.9 to 560.6 ps, 56.7 ps
Flat setup at SS                      +1.3 ps (+0.3 ps)               +3.6 ps (+0.3 ps)
Flat hold at FF                       +4.9 ps (+5.2 ps)               +4.9 ps (+5.0 ps)
Top sign-off                          not read                        PASS in both revisions
====================================  ==============================  ==============================

(1.00 ns revision in brackets.)

``make handoff handoff-eco`` on release run Y's build wrote both
revisions' views, and ``checks/pin_order.py`` passes them (4 of 4 items
each). Their clock tree path arcs for a rising edge read 483.2 and
554.4 ps on ``clk_core`` at SS (365.6 and 416.0 ps at TT, 297.0 and
339.7 ps at FF) in both revisions. The views of release run W2 are the
same files byte for byte. Pictures from ``make LEVEL=asd_top
final-picture`` on release run Y: the layout in
``runs/pictures/asd_top_small.png`` and the clock tree in
``runs/pictures/asd_top_clock_32.png``.

Open
----

- The global route stage's incremental route destroyed the wires of four
  of the eight nets routed ahead and routed them again. They still cross
  FE beside their drivers here; which repair marked them was not traced.
- The latest late clock arrival flat at SS is 596.7 ps. The project's
  clock tree check judges each sink midway between its early and late
  arrival (503.9 to 560.6 ps), so this figure is reported and not judged
  against the 595 ps of insertion.
- The tightest margins: the top's tree pin ``clkbuf_0_clk_core/A`` at
  55.0 ps at SS (60 ps), the SRAM lead flat in ``u_row0`` at 29.3 ps (25
  to 30 ps), flat setup at SS at 1.00 ns +0.3 ps.
- Not tried, since the layout no longer needs them: the stem net without
  its spacing rule, and a crossing of FE kept for tree nets inside the
  global router.
