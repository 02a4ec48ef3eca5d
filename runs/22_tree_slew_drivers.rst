Run 22: slow clock tree nets, at the tree stage and in the closing round
========================================================================

Runs:

- runs 22a, 22b and 22c: FE's tree stage on release run G's placed
  database, in a scratch clone with a copy of release run G's FE build
  folder, at 4 threads; each was stopped after the tree stage or in the
  global route that followed it;
- run 22d: ROW's two closing rounds with the new repair on release run G's
  routed ROW, in the same scratch clone (copy of release run G's ROW build
  folder), then ``checks/clock_slew.py --levels asd_row`` and
  ``checks/clock_tree.py --levels asd_row``;
- run 22e: the second session of the top's first closing round on release
  run F's database, with the spacing rule taken off the nets with
  violations (scratch clone, four threads); not kept;
- release run H: ``make -j3 signoff`` in a fresh clone at 77d3e5e with an
  empty build folder, stopped by hand in FE's 1.00 ns round, and resumed in
  the same folder at e704ecc;
- release run I: ``make -j3 signoff`` in a fresh clone at e704ecc with an
  empty build folder.

What made the slow nets in release run G
----------------------------------------

``checks/clock_slew.py`` on release run G: FE 22, 5 and 3 pins over 60 ps
at SS, TT and FF, all at buffer inputs on three nets; one pin in each ROW at
SS. Read with a probe script on the final databases and their extracted
parasitics at SS, and the routed lengths from the final DEF:

====================================  ===========================  =====================  ============  ===============================
Net                                   Driver                       Loads (farthest)       Slew at SS    Routed wire
====================================  ===========================  =====================  ============  ===============================
FE ``net6059``                        ``wire6456`` BUFx16f SLVT    3 (127.1 um)           130.0 ps      M4 80.7, M6 44.4, M5 5.8 um
FE ``clknet_leaf_4_clk_core_regs``    BUFx8 LVT, input 56.2 ps     8 (107.0 um)           94.4 ps       M4 48.1, M6 101.7, M5 12.2 um
FE ``clknet_2_0__leaf_...regs``       BUFx12 LVT                   10 (83.5 um)           73.6 ps       M4 77.2, M6 63.9, M5 18.3 um
ROW ``net3814``                       ``clk_core_slew_53818``      4 (32.1 um)            61.2 ps       M3 33.7, M5 18.2, M6 18.1,
                                      BUFx12 LVT                                                        M4 11.1 um
====================================  ===========================  =====================  ============  ===============================

Every load of these nets is a tree buffer (most of them the first delay
cell in front of a clock gate); no register clock pin is over. FE's three
nets lay on the cone of its latest leaf, and its tree stage had left them
unbuffered: the bound on the tree stage's slew buffers takes one buffer as
20 ps and allows 15 ps past the latest leaf mean, so no net on that cone
could be buffered::

    clock: clk_core_slew leaves clknet_2_0__leaf_clk_core_regs at 79.0 ps, since its latest register at 385.7 ps would pass 400.7 ps
    clock: clk_core_slew leaves clknet_leaf_4_clk_core_regs at 85.4 ps, since its latest register at 385.1 ps would pass 400.7 ps
    clock: clk_core_slew leaves net6059 at 80.0 ps, since its latest register at 385.7 ps would pass 400.7 ps

The other slew buffers then took the latest register to 402.2 ps, and the
balance padded these nets' branches up to it. ROW's ``net3814`` read
26.3 ps on the placed estimate and 61.2 ps routed: 33.7 um of its wire
runs on M3, below the clock layers (M4 to M6) that the global router
keeps for trunk nets.

Why ROW's tree differed between builds
--------------------------------------

Release runs E, F and G wrote three different ROW ``4_cts`` databases from
a byte-identical ``3_place``. Their tree stage logs agree line for line up
to the stage's last ``optimize_mirroring``, which reported 9,974 mirrored
instances in release runs E and F and 9,973 in release run G (DPL-0020).
Compared cell by cell (a Python probe on both databases), release run G's
database differs from release run E's in the orientation of one cell,
``clk_core_gate_delay_42_44170`` (MY against R0), and release run F's in
the orientation of two SRAM slew buffers and the place of four cells. The
routes, and so the slew on ``net3814``, follow from that. The installed
OpenROAD's mirroring pass does not repeat on the same input; nothing in the
flow was changed for it.

Probe: faster and larger drivers on release run G's final databases
-------------------------------------------------------------------

Each driver swapped in place with a probe script, on the final database and
its extracted parasitics at SS (no routing):

=======================================  ========  ==============  ===============  ===============
Net                                      As built  Driver to SLVT  BUFx16f, SLVT    BUFx24, SLVT
=======================================  ========  ==============  ===============  ===============
ROW ``net3814``                          61.2 ps   58.9 ps         55.6 ps          54.6 ps
FE ``net6059``                           130.0 ps  130.0 ps (was)  -                127.4 ps
FE ``clknet_leaf_4_clk_core_regs``       94.4 ps   87.2 ps         70.1 ps          68.0 ps
FE ``clknet_2_0__leaf_clk_core_regs``    73.6 ps   68.9 ps         62.7 ps          60.3 ps
=======================================  ========  ==============  ===============  ===============

A faster driver serves ROW's net; FE's nets are set by their wire, and FE
needs them buffered in its tree stage.

Changes
-------

77d3e5e:

- ``speed_tree_drivers`` and ``size_tree_drivers`` (``flow/clock_close.tcl``,
  repair ``clockslew`` in ``flow/eco.tcl``): on extracted parasitics, the
  driver of every tree net whose loads see more than 50 ps at SS
  (``CLOSE_CLOCK_SLEW_PS``) takes its faster thresholds in place while the
  slew at its loads falls and its own input stays within the limit; before
  the incremental global route, so the balance by threshold swaps
  (``clockvt``) runs after it. Inside the incremental route, a driver still
  over takes the size from ``CLOSE_CLOCK_SIZES`` that gives the lowest slew,
  where it gains 1 ps or more; its nets route again. ROW's second round
  runs ``clockslew clockvt sramvt holdvt``, FE's round ``clockslew`` ahead
  of its other repairs.
- ``repair_tree_slew`` (``flow/clock.tcl``) with ``CTS_SLEW_MEASURE = 1``
  takes the slowest net first, puts its buffers in, takes the estimate
  again and reads the latest register below the net; where that passes the
  cap the buffers come out again. FE sets it, with an allowance of 30 ps
  past the latest leaf mean; ROW and the top keep the one-stage rule
  (``CTS_SLEW_MEASURE = 0``), with which release run G signed them off.

e704ecc: FE's round speeds up drivers by threshold only
(``CLOSE_CLOCK_SIZES`` empty in FE), after release run H's first try
(below).

Runs 22a to 22c: FE's tree stage
--------------------------------

==========================  =================  ================  ============================  ==========================
Run                         Rule               Nets left by cap  Built tree over 45 ps         Registers at SS (placed)
==========================  =================  ================  ============================  ==========================
release run G               one stage, 15 ps   5                 5, worst 85.7 ps              394.1 to 415.3 ps
22a                         one stage, 25 ps   3                 3, worst 80.1 ps (net6059)    394.1 to 415.3 ps
22b                         one stage, 45 ps   1                 1, 80.0 ps (net6059)          416.9 to 434.9 ps
22c (kept)                  measured, 30 ps    3                 3, worst 50.3 ps              404.9 to 424.8 ps
==========================  =================  ================  ============================  ==========================

In runs 22a and 22b the nets above ``net6059`` were buffered first, from
the root down, and took its cone past the cap (397.9 against 410.7 ps,
then 424.9 against 430.7 ps)::

    22a  clock: clk_core_slew leaves net6059 at 80.0 ps, since its latest register at 397.9 ps would pass 410.7 ps
    22b  clock: clk_core_slew leaves net6059 at 79.7 ps, since its latest register at 424.9 ps would pass 430.7 ps
    22c  clock: clk_core_slew leaves clknet_leaf_28_clk_core_regs at 20.9 ps, since buffered its latest register came to 440.2 ps, past 415.7 ps
    22c  clock: tree slew of the built tree: 3 of 2322 nets over 45 ps
    22c  clock:   50.3 ps at the loads of net6248

(Run 22c's log printed the slew after the trial buffers, 20.9 ps, in the
third line; the message was corrected before 77d3e5e and reads the slew
before them.) Run 22c's FE was not routed in the scratch clone; release
runs H and I route it, and release run H's tree stage repeated run 22c's
figures.

Run 22d: ROW's closing rounds with ``clockslew``
------------------------------------------------

::

    clock: 1 threshold swaps on the drivers of tree nets over 50 ps at SS
    clock:   clk_core_slew_53818 BUFx12_ASAP7_75t_SL 61.2 to 58.9 ps
    clock: 1 drivers of tree nets over 50 ps at SS upsized
    clock:   clk_core_slew_53818 BUFx24_ASAP7_75t_SL 58.9 to 54.6 ps
    eco:   71 s  cells: 0 added, 0 removed, 78 swapped in place, 1 resized, 0 moved
    eco:  484 s  after routing (extracted afresh)               setup    16.5 ps (0 failing, tns 0.0) at ss, hold     3.2 ps at ff (0 failing),    14.8 ps at ss

``checks/clock_slew.py --levels asd_row``: PASS at every corner, worst
56.4 ps at SS, 54.3 ps at TT and 54.5 ps at FF, all at
``clk_core_gate_delay_3_03832/A`` (61.2, 56.4 and not over in release run
G). ``checks/clock_tree.py --levels asd_row``: register skew 26.9 ps at SS,
SRAM lead 28.0 ps, PASS. Sign-off was not run on run 22d's ROW.

Release run H: FE's round with upsizing
---------------------------------------

At 77d3e5e, ROW signed off in both revisions. FE's closing round swapped
seven drivers to SLVT (63.4 to 60.5 ps at worst) and upsized five to
BUFx24; their nets and 57 others were routed again (1,131 s), and hold at
FF went from +3.9 ps on the round's estimate to -10.0 ps on 25 endpoints,
all input registers of the egress classifier's host stage behind
``eg_desc_header`` and two of the configuration block::

    eco:  143 s  after tree slew upsizing (as read)             setup     5.6 ps (0 failing, tns 0.0) at ss, hold     3.9 ps at ff (0 failing),     5.4 ps at ss
    eco:  148 s  cells: 0 added, 0 removed, 218 swapped in place, 5 resized, 5 moved
    eco:  149 s  nets: 10 with changed or moved pins, 57 without a wire to route
    eco: 1333 s  after routing (extracted afresh)               setup     5.6 ps (0 failing, tns 0.0) at ss, hold   -10.0 ps at ff (25 failing),     5.7 ps at ss

The worst path: ``eg_desc_header[186]`` through four hold buffers to
``u_eg_classifier.host_s1[58]``, whose clock arrived at 281.6 ps at FF
against the port's reference of 223.4 ps. Which rerouted net moved it was
not traced. The make was stopped in FE's 1.00 ns round, FE's round set to
threshold swaps only (e704ecc), and the make resumed in the same folder,
which ran FE's closing round and what follows again (the stamps follow the
files' content, and no earlier stage reads the changed setting)::

    eco:  167 s  cells: 0 added, 0 removed, 223 swapped in place, 0 resized, 0 moved
    eco:  167 s  nets: 0 with changed or moved pins, 0 without a wire to route
    eco:  213 s  after routing (extracted afresh)               setup     5.6 ps (0 failing, tns 0.0) at ss, hold     4.8 ps at ff (0 failing),     5.3 ps at ss

Release run H then signed off ROW (at 77d3e5e) and FE (at e704ecc) in
both revisions::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

(ROW +26.2 and +0.8 ps of setup, hold +4.5 ps; FE +5.6 and +5.5 ps, hold
+5.0 ps). Its ROW tree stage mirrored 9,974 cells, as release run E's did,
and its ROW had no tree net over 50 ps, so ``clockslew`` changed nothing
there. The top's first closing round met DRT-1231 at a scan enable pin of
the statistics counters, left 159 violations, and routed clean in the new
session, with setup at -10.7 ps at SS on one endpoint after routing (-0.1
ps before the round; the round's estimate had every endpoint at +7.9 ps or
better): ``mr_ready`` to the
record queue's output gate enable, where an OR3x2 behind a 53-load
buffer took 150.6 ps against 140.0 ps before the round. The second round
(threshold swaps only) left it there. The make was stopped in the top's
1.00 ns round, before the top's sign-off, once release run I's top had
closed its first round with setup at +21.3 ps.

``checks/clock_slew.py --levels asd_fe`` on release run H's FE: one pin over at SS,
60.5 ps at ``clk_core_gate_delay_10_16750/A`` (the far load of the net
that the tree stage now puts below ``wire6456``); 55.1 ps at TT and
52.6 ps at FF, both passing. A probe that swapped the three drivers above
that net to SLVT moved it by 0.1 ps: its wire sets it.

Run 22e: the top's closing round without the spacing rule
---------------------------------------------------------

On release run F's top database (run 21), the round's second session met
DRT-1231 once, handled it, and ended with the same 42 violations as in run
21's scratch session. A fallback then took the double-spacing rule off the
16 nets named in the violations (the partition root, stem, four trunks and
ten delay nets) and routed them again; the router ended with 42 violations
again (2,979 s in all). The violations do not come from the rule; the
fallback was not kept, and the top's round still has no way out of that
state.

Release run I
-------------

In a fresh clone at e704ecc with an empty build folder, ``make -j3
signoff`` ran for 10,439 s (2:53:59; its first 2:16 beside release run H)
and gave::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

and ended with status 2, as the project's checks miss (below). Its ROW
tree stage mirrored 9,973 cells, as release run G's did, and its ROW round
repeated run 22d's figures. FE's tree stage mirrored 10,283 cells against
release run H's 10,282, and the two databases differ in the orientation of
one cell (``clk_core_gate_delay_68_16805``); its round swapped six
drivers::

    ROW  clock:   clk_core_slew_53818 BUFx12_ASAP7_75t_SL 61.2 to 58.9 ps
    ROW  clock:   clk_core_slew_53818 BUFx24_ASAP7_75t_SL 58.9 to 54.6 ps
    ROW  eco:  489 s  after routing (extracted afresh)               setup    16.5 ps (0 failing, tns 0.0) at ss, hold     3.2 ps at ff (0 failing),    14.8 ps at ss
    FE   clock: registers 414.1 to 483.4 ps at SS (69.3 ps), after 248 threshold swaps on tree buffers 425.1 to 450.0 ps (24.9 ps)
    FE   eco:  261 s  after routing (extracted afresh)               setup     4.2 ps (0 failing, tns 0.0) at ss, hold     2.5 ps at ff (0 failing),     4.9 ps at ss
    top  eco: 1603 s  router: 0 violations, 0 reruns after DRT-1231
    top  eco: 1620 s  after routing (extracted afresh)               setup    21.3 ps (0 failing, tns 0.0) at ss, hold    10.0 ps at ff (0 failing),    29.6 ps at ss

The top's first closing round routed clean in its own session. Its tree
put the top's own registers' mean at 590.7 ps at SS (late arrival) against
567.0 ps in release run G, and padded each partition branch to it.

Sign-off's figures (``build/signoff/full/LEVEL/report.json``):

=====================================  ====================  ====================
Figure                                 release run G         release run I
=====================================  ====================  ====================
ROW setup at SS, 1.04 / 1.00 ns        +16.5 / +0.4 ps       +16.5 / +0.4 ps
ROW hold, 1.04 / 1.00 ns               +5.0 / +5.0 ps        +2.8 / +4.5 ps
FE setup at SS, 1.04 / 1.00 ns         +7.4 / +5.3 ps        +4.2 / +5.0 ps
FE hold, 1.04 / 1.00 ns                +5.0 / +5.0 ps        +2.6 / +1.8 ps
top setup at SS, 1.04 / 1.00 ns        +17.1 / +14.2 ps      +19.1 / +8.8 ps
top hold                               +10.0 ps              +10.0 ps
static drop ROW, FE, top (1.04 ns)     0.84, 0.93, 1.13%     0.84, 0.92, 1.13%
register clock pins at TT, ROW/FE/top  25.7, 41.6, 26.9 ps   25.7, 36.2, 28.2 ps
=====================================  ====================  ====================

The project's checks in the make:

=====================================  ====================  ====================
Check                                  release run G         release run I
=====================================  ====================  ====================
clock tree pins over 60 ps, ROW        1 / 0 / 0             0 / 0 / 0
  (SS / TT / FF)
clock tree pins over 60 ps, FE         22 / 5 / 3 (miss)     2 / 0 / 0 (miss)
clock tree pins over 60 ps, top        0 / 0 / 0             0 / 0 / 0
worst clock tree pin at SS, TT         ROW 61.2, 56.4 ps;    ROW 56.4, 54.3 ps;
                                       FE 130.0, 126.4 ps    FE 60.2, 54.9 ps
register skew flat at SS, ROW / FE     23.8 / 26.7 ps        26.9 / 25.8 ps
SRAM lead flat at SS                   27.1 to 28.2 ps       27.8 to 28.5 ps
partition means flat at SS             2.7 ps apart          5.7 ps apart
flat insertion at SS, window           492.0 to 550.8 ps,    511.5 to 571.7 ps,
                                       58.9 ps               60.2 ps
flat setup at SS, 1.04 / 1.00 ns       +7.5 / +1.5 ps        +4.1 / +1.6 ps
flat hold at FF, 1.04 / 1.00 ns        +5.0 / +5.0 ps        +5.0 / +5.0 ps
FE utilization                         68.8% (miss)          68.6% (miss)
ECO changes, ROW / FE / top            0.00 / 0.00 / 0.00%   0.24 / 0.00 / 0.00%
=====================================  ====================  ====================

Both revisions' clock tree checks pass all 43 items; scan shift, the
four-state run, SLVT, ROW's utilization, outline, channels and layers
pass. ``make handoff handoff-eco`` on release run I wrote both revisions'
views, which ``checks/pin_order.py`` passes. Their clock tree path arcs,
for a rising edge, ``clk_core`` min and max, then ``clk_cfg``::

    SS  491.6, 564.6    238.8, 260.3
    TT  367.9, 431.6    175.6, 190.2
    FF  296.3, 358.9    139.0, 149.3

What was not checked
--------------------

- Sign-off was not run on run 22d's ROW, nor on runs 22a to 22c's FE,
  which were not routed; release runs H and I route and sign off both.
- Which of the 66 nets that FE's round routed again in release run H's
  first try moved the egress classifier's clock, and why the top's first
  round in release run H lost 10.6 ps on one OR3x2 after routing, were not
  traced.
- ``clockslew`` reads the slew at SS on the round's parasitics; the
  partitions' slew at TT and FF is left to the project's check.
- ROW's hold in release run I (+2.8 ps at sign-off) is under the round's
  5 ps margin: after the round routed the upsized driver's two nets, hold
  read +3.2 ps against +5.0 ps on the round's estimate; which path moved
  was not read. Release run H's ROW, whose round upsized nothing, read
  +4.5 ps. Sign-off passes it; flat hold at FF is +5.0 ps.
- Why the top's tree put its registers 23.7 ps later than in release run G
  was not read stage by stage; FE's latest registers came 9.5 ps later on
  the placed tree.

Recorded figures
----------------

``runs/signoff.csv`` was renewed from release run I's databases with
``signoff run signoff/LEVEL.toml --only
placement,routing,power,slack,constrained,exceptions --record`` for all six
configurations, one after the other: setup at SS FE +4.2 ps (+7.4 ps
before) and the top +19.1 ps (+17.1 ps), at 1.00 ns the top +8.8 ps
(+14.2 ps); hold ROW +2.8 ps (+5.0 ps), FE +2.6 ps (+5.0 ps), FE at
1.00 ns +1.8 ps (+5.0 ps); ROW's setup is unchanged; the top's wire
104,537 um (104,726 um).

Pictures
--------

Written by ``make LEVEL=... final-picture`` on release run I:
``runs/pictures/asd_top_route_22.png`` (the top's cells and routing without
its supply grid), ``asd_top_clock_22.png``, ``asd_row_clock_22.png`` and
``asd_fe_clock_22.png`` (each level's clock tree), and the README picture
``asd_top_small.png``.

The fallback of run 22e is in ``runs/22_tries.patch``, against e704ecc.
