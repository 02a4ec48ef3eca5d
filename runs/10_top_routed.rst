Wider regions, and the top routed
=================================

Runs: ``make LEVEL=asd_fe abstract final final-report final-picture`` at the
wider floorplan of commit 38f5e0b, then ``make LEVEL=asd_top final
final-report final-picture`` at commit 038e070, four threads and eight for
routing. ``signoff run`` in full on FE and on the top. The global-route
probes below ran the installed ``global_route`` on the placed top in a
scratch session, with FE's abstract written from its floorplan database.

The north region was filled by the record queue in run 09, so both logic
regions are now 27.6 um wide. FE spans both ROW columns and the region, so it
is 337 um long, and its core keeps the 22.1 um height that routed in run 09.
The die is 347.3 by 216.9 um at 1.6:1, which leaves 6.4 um strips above and
below the ROWs for the north pins.

The wider regions alone did not route. On the placed top the global route
left 10,175 tracks of overflow, 8,590 of them on M3, in one-track steps over
FE along its whole length: every net with pins on both sides of FE was
routed through it on M3 or M5, while M7 carried 2.9% of its capacity. The
router's resource table showed why:

::

    with the partitions     M7  Vertical    408125    (M2 to M7 in range)
    partitions removed      M7  Vertical   1829124
    with the partitions     M7  Vertical   1019543    (M2 to M8 in range)

While M7 is its top layer, the global router treats M7 over a block whose
M6 is obstructed as unreachable, although the detailed router can run a
straight M7 wire across it. The top's global route now has M8 in its range
at no capacity (``flow/route_global_top.tcl``), and fails if a guide reaches
M8. On the same placement the overflow fell to 157 tracks, all at the ends
of FE, where the descriptor nets turn round its corners to the pins that FE
spills onto its north and south edges. At a 25% adjustment the routed top
kept 165 of them; at 10% it routed with no overflow, and the detailed router
ended with no violation.

.. image:: pictures/asd_top_route_first.png

=======================  ==============  ==============
Figure                   Run 09          Run 10
=======================  ==============  ==============
FE die                   323.1 x 24.3    337.0 x 24.3
FE utilization           73.9%           70.5%
FE setup at SS           -24.6 ps        -41.7 ps
FE output budget at SS   -24.6 ps        -39.2 ps
FE hold at FF            -5.3 ps         -25.7 ps
FE clock slew at TT      172.7 ps        142.4 ps
top die                  340.4 x 212.5   347.3 x 216.9
top global overflow      1,054           0
top router violations    -               0
top setup at SS          -               -38.6 ps
top hold at FF           -               -58.9 ps
=======================  ==============  ==============

FE's timing is worse than in run 09 on the same RTL and settings: the worst
setup path ends on a rule's clock-gate enable, whose clock pin arrives at
129.6 ps against 307.5 ps at the launching register, and its port skew
(62.1 ps at SS) now fails too. The partition trees remain the main open item
(``clock_tree`` in ``signoff/pending``).

The top's sign-off, in both modes, gave these misses:

::

    asd_top  FAIL  slack       setup/func/SS: -0.038578 ns, mr_ready to mr_data[5]; 8 of 6304 endpoints
                               hold/func/FF: -0.058851 ns, 121 of 6302 endpoints
    asd_top  FAIL  clocks      slew/func/TT: 414.89 ps (at most 60), u_stats.count[313]; 1382 of 2231 pins over
                               port_skew/func/SS/clk_core: 0.12589 ns (at most 0.052)
    asd_top  FAIL  electrical  slew/func/SS: 32 pins over, the worst 0.4208 ns at u_stats.count[313]/CLK
    asd_top  FAIL  ir          drop/VDD: 7.9493 % (at most 2), 55.6 mV at u_row2
    asd_top  FAIL  crossings   unlisted/func: 83 crossings with no [[crossing]] entry

Routing, LVS, equivalence, structure, the power grid's connectivity, the
bench on the netlist and coverage passed. The crossings failed because the
sign-off configuration named the register port's registers after their
modules, while synthesis names them after the top's nets; with the netlist's
names (commit after this run) the crossings check passes 6 of 6.

Three causes show in the reports. The top's clock tree has two trees on the
port net, one for the free registers and one for the clock gates, and the
padding to the partitions' latency delayed only one of them, so the gated
registers arrive 150 to 200 ps after the free ones (register arrivals from
271 to 663 ps at SS). The stats counters' leaf nets span up to 127 um
across FE, because the placer put the bits of one counter on both sides of
it, so their clock pins see 415 ps of slew. The top's grid, M7 at a 10.8 um
and M8 at a 21.6 um pitch, drops 7.9% to the ROWs. Run 11 takes all three.
