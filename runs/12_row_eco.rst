Timing ECO on the routed ROW
============================

Runs: ``make LEVEL=asd_row eco`` (hold at 1.04 ns) and ``make LEVEL=asd_row
eco ECO_NAME=eco_1000 ECO_PERIOD_PS=1000 ECO_REPAIRS="setup hold"`` at commit
7940684, on ROW's routed database of run 09, four threads. The same at 1.00 ns
with ``ECO_REPAIRS=vt`` (threshold swaps alone) into ``eco_1000_vt``.
``signoff run --only slack`` on each ECO database, with a configuration that
differs from ``signoff/asd_row.toml`` only in its ``odb`` and ``gds`` paths
and, at 1.00 ns, in ``vars = { core_period = "1000" }`` on the func mode.
``signoff run --only routing,placement,drc,lvs`` on the 1.00 ns ECO, and
``checks/eco_count.py`` on every ECO against the base.

The ECO stage takes the level's final database and parasitics, repairs, and
routes again only the nets whose pins were added, changed or moved. Unchanged
cells are locked while the new ones are legalised, so no existing cell moved
in any run. Run 08's stage routed every net again and lost 74 ps of setup;
here the untouched wiring is kept, and setup did not move at 1.04 ns.

Three faults of the tools were found on the way. The resizer's threshold swap
crashes on a routed database outside an incremental global route, and inside
one the router takes the wires off every net of a swapped cell. The stage
therefore swaps thresholds itself, by odb, before the incremental route
starts: along the worst failing path, one cell at a time, longest stage
first, keeping a swap only if setup gains and hold at the cell stays above
the margin. An LVT or RVT cell and its SLVT twin have the same pins, so no
net is routed again. After such swaps the timer's worst slack read -370 ps
while every path met, until arrival times were invalidated.

The flow's own report reads the constraints before the parasitics, so its
port budgets count from a different reference register than sign-off's, and
ROW's input paths read 10 ps better (setup +3.1 ps in the final report,
-7.1 ps at sign-off). The ECO stage reads the parasitics first, and its
figures then agree with sign-off's to 0.1 ps:

::

     13 s  before (extracted, as read)                    setup   -26.6 ps (86 failing, tns -824.1) at ss, hold   -41.2 ps at ff (17 failing),   -15.9 ps at ss
     15 s  threshold swaps: 16 cells to SLVT, 16 tried, 0 endpoints left with no swap to make
     26 s  after the edits (as read, new nets estimated)  setup     1.5 ps (0 failing, tns 0.0) at ss, hold     8.0 ps at ff (0 failing),    22.1 ps at ss
     27 s  cells: 119 added, 0 removed, 16 swapped in place, 0 resized, 0 moved
     27 s  nets: 214 with changed or moved pins, 214 without a wire to route
    265 s  router: 0 violations, 0 reruns after DRT-1231
    289 s  after routing (extracted afresh)               setup     3.2 ps (0 failing, tns 0.0) at ss, hold     6.8 ps at ff (0 failing),    22.5 ps at ss

At 1.00 ns, 86 endpoints missed setup before the ECO: 45 ``ig_w1_word``, 28
``eg_w1_word`` and 11 ``eg_estimate`` registers behind the register files'
read data, ``word_expired`` of the ingress update, and the clock gate behind
``key_eg_valid``. The 16 swaps lie on those paths, and sizing and buffers were
not needed. Hold repair found 100 endpoints under its 8 ps margin, with scan
enable free, and added 119 buffers. The worst were the scan paths from
``ig_expired`` to ``u_ig_age`` registers, whose capture clock arrives about
65 ps after the launch clock.

==================================  =========  ==========  ==========  ===========
Figure                              base       hold ECO    swaps only  setup and
                                    (run 09)   1.04 ns     1.00 ns     hold 1.00 ns
==================================  =========  ==========  ==========  ===========
setup at SS, 1.04 ns (sign-off)     -7.1 ps    -7.1 ps     -           -
setup at SS, 1.00 ns (sign-off)     -26.6 ps   -           +1.5 ps     +3.2 ps
endpoints missing setup at SS       1 / 86     1           0           0
hold at FF (sign-off)               -41.2 ps   +6.8 ps     -41.2 ps    +6.8 ps
hold at TT (sign-off)               -32.2 ps   +13.9 ps    -32.2 ps    +13.9 ps
hold at SS (sign-off)               -15.9 ps   +22.6 ps    -15.9 ps    +22.6 ps
cells added                         -          119         0           119
threshold swaps in place            -          0           16          16
cells moved                         -          0           0           0
nets routed again                   -          214         0           214
router violations                   0          0           -           0
ECO stage (repair and route)        -          295 s       52 s        298 s
of it, detailed route               -          237 s       -           238 s
fill and parasitics, stream         -          6 s, 3 s    7 s, 3 s    7 s, 3 s
sign-off slack check                31 s       31 s        36 s        31 s
==================================  =========  ==========  ==========  ===========

The base column at 1.00 ns is sign-off on run 09's database with
``core_period`` at 1000. A fourth round at 1.04 ns with ``ECO_NAME=eco_vt_hold
ECO_REPAIRS="vt hold"`` swapped one cell, the port buffer after
``key_eg_valid``, and added the same 119 hold buffers. Setup at SS then read
+6.1 ps and hold at FF +6.8 ps at sign-off, and the slack check passed (301 s
for the stage). Each ECO added 119 of 27,553 cells (0.43%) or none,
against the 4% that ``checks/eco_count.py`` allows. The 1.00 ns ECO passes
the slack check of sign-off in both modes and at every corner. Its routing
and LVS checks fail only on the two open SRAM write-data nets of run 09
(``net2839``, ``net2759``), which the ECO did not touch, and DRC passes on
the deck's sampled windows. The hold ECO at 1.04 ns ran four times while the
script changed around it, and wrote the same database each time.

Not run: a full sign-off of an ECO database, the flat timing and clock tree
checks on it, an ECO on FE or the top, and any ECO round that needed sizing
or buffers for setup.
