Key buses on both FE edges, buffered ports
==========================================

Runs: ``make LEVEL=asd_row final abstract`` and ``make LEVEL=asd_fe final
abstract`` at commit 8fdcafc, then ``make LEVEL=asd_top final`` with the
partition branch fix of commit 64e08a4 as well, four threads and
eight for routing. ``signoff run --record`` in full on both partitions, and
``checks/clock_tree.py`` on the routed partitions.

Two changes followed run 08. FE drives each key set on the edge that faces
its ROW (``key2_*`` and ``key3_*`` from the registers of sets 0 and 1), and
the repair stage buffers every port that switches. Both partitions routed
with no router violation again. Structure and port buffers now pass at both
levels, and FE's port skew passes.

::

    asd_row  FAIL  slack     setup/func/SS: -0.007095 ns, key_eg_valid to u_eg_key_gate.u_cell/ENA
                             hold/func/FF: -0.041159 ns, 17 of 7529 endpoints miss
    asd_row  FAIL  routing   opens: 2 of 26496 signal nets open: net2839, net2759 (SRAM wdata_in on M4 at x = 60.070 um)
    asd_row  FAIL  clocks    slew/func/TT: 137.17 ps (at most 60), 24 of 3242 pins over
    asd_fe   FAIL  slack     output_setup/func/SS: -0.024621 ns, key0_eg_host[45] to its port; 46 of 1317 endpoints
                             setup/func/SS: -0.014766 ns, u_config.read_field[1] to cfg_rdata[23]
                             hold/func/FF: -0.005299 ns, 7 of 15661 endpoints
    asd_fe   FAIL  clocks    slew/func/TT: 172.68 ps (at most 60), 44 of 7793 pins over
    asd_fe   FAIL  electrical slew/func/SS: 42 pins over, the rule clock-gate enables at 382 ps

The two ROW nets that stay open drive the write data of two SRAM banks from
one repair buffer. Their wire reaches the bank at x = 94.6 um and ends there,
with no wire at all to the MY-oriented bank whose pin lies at x = 60.07 um,
although the router reported no violation and no unrouted net. FE's key
outputs now run from one register to both edges, 24 um apart, and 46 of them
miss the 35% output budget by up to 24.6 ps.

The top's global route no longer crosses FE: the probe's guides for
``key2_eg_host[119]`` and ``key3_eg_host[112]`` are single M5 boxes. Its
overflow before the router's extra iterations (a probe run of the global
router on the clock-tree database) fell from 46,526 to 23,055 tracks. It now
lies in the 3.8 um strip above ROW0 and ROW1, where the 323 record,
register-port, clock, reset and scan pins turn towards the centre, in the
north half of the centre region, and in the columns along the west and east
edges. After the router's 50 extra iterations 1,054 tracks of overflow were
left (599 on M3), against 69,788 in run 08, and the stage stopped. A second
top run at commit 2919295, with the record queue change and a 10% layer
adjustment as on FE, ended worse, at 3,519 tracks (2,982 on M3), over FE
near x = 80 and 240 um, under the middle of each ROW pair. On that placed
top 191 nets still have pins on both sides of FE, most of them the
configuration bus to the ROW above and the ROW below (``cfg_wdata`` and its
repair buffers), whose pins lie there. The top keeps the 25% adjustment.

.. image:: pictures/asd_top_congestion.png

=====================================  ============  ============  ============  ============
Figure                                 ROW run 08    ROW run 09    FE run 08     FE run 09
=====================================  ============  ============  ============  ============
setup slack at SS (sign-off)           +1.8 ps       -7.1 ps       -38.2 ps      -24.6 ps
hold slack at FF (sign-off)            -27.7 ps      -41.2 ps      -35.1 ps      -5.3 ps
failing sign-off checks                8             6             5             3
register skew at SS                    74.1 ps       88.8 ps       126.6 ps      101.1 ps
port register skew at SS               26.2 ps       26.4 ps       86.5 ps       46.6 ps
clock pin slew at TT                   138.2 ps      137.2 ps      176.3 ps      172.7 ps
SRAM lead at SS                        29.0 ps       32.2 ps       -             -
static IR drop                         0.87%         0.84%         0.86%         0.86%
power                                  84.4 mW       84.4 mW       6.3 mW        6.5 mW
cells (without fill and taps)          25,131        25,414        29,925        31,765
utilization                            55.7%         55.8%         72.2%         73.9%
=====================================  ============  ============  ============  ============

Both partitions' clock trees still miss the skew budget, and hold repair
then grows FE by half. The top's outline and its centre region, which the
specification derives from the partitions, leave the top's own logic and its
north pins too little room. Not run: the top's detailed route, GDS and
sign-off, flat timing, and the top's clock tree and layout target checks.
