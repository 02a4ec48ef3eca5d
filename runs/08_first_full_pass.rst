First pass through clock trees and routing
==========================================

Runs: ``make LEVEL=asd_row final abstract``, ``make LEVEL=asd_fe final
abstract`` and ``make LEVEL=asd_top final`` at commit 274f785 (four threads,
eight for routing), then ``signoff run signoff/asd_row.toml`` and
``signoff run signoff/asd_fe.toml`` in full on the routed partitions, and
``checks/clock_tree.py`` and ``checks/targets.py`` on the same databases.
The partitions reached GDS. The top stopped at global route.

ROW
---

ROW routed with no router violation and met setup at SS by 1.8 ps. Sign-off
failed on seven hold endpoints, two open nets at SRAM write-data pins, the
clock slew of 15 register pins, four unbuffered ports and the unread
``test_mode`` pin. The SRAM branch landed 29.0 ps ahead of the registers'
mean at SS, inside its window.

::

    FAIL  slack     hold/func/FF: -0.027724 ns, u_ig_age.g_group[11].age[12]/QN to
                    u_ig_age.g_group[11].age[16]/SI; 7 of 7529 endpoints miss
    FAIL  routing   opens: 2 of 26213 signal nets open: net2846 (u_eg_b_array.g_bank[0]
                    .u_sram.u_macro/wdata_in[1] on M4 at 60.070 16.572 um does not reach place2846/Y), net2759
    FAIL  clocks    slew/func/TT: 138.15 ps (at most 60), u_ig_age.g_group[11].age[16]/CLK; 15 of 3242 pins over
    FAIL  electrical port_buffers: 4 ports meet logic with no buffer or pad between
    PASS  drc, ir (0.87%), power (84.4 mW), gatesim, equiv, crossings, grid, placement

The hold miss and the slew miss have one cause. The tree builder left the
leaf buffer of ten ``u_ig_age`` and ``ig_expired`` registers at
(112.5, 27.8) um, 30 um from its sinks, and the leaf wire is 114 um long.
The capture register's clock then arrives 60 ps after the launch register's
in the same gated group. Register skew across ROW is 74.1 ps at SS against
the budget of 35 ps (``checks/clock_tree.py``).

The open nets both drive the write data of two SRAM banks from one repair
buffer. The router reported no violation, but the wire to the second bank's
M4 pin does not reach the driver, and extraction leaves those two nets partly
without parasitics. The cause is not found yet.

FE
--

FE routed after one change: at a 25% layer adjustment the global route
overflowed by 220 tracks on M2, M4 and M6 with M3 and M5 under half full, and
at 10% it routed with none. The tree spread FE's registers from 247.0 to
373.7 ps at SS (126.6 ps), and hold repair needed 6,914 buffers after the
tree before it reached its budget of 15%. FE ended at 29,925 cells and 72.2%
utilization, against 19,942 cells and 58% at placement.

::

    FAIL  slack     setup/func/SS: -0.038237 ns, u_config.read_field[1]/QN to cfg_rdata[8]/D
    FAIL  slack     hold/func/FF: -0.035073 ns, cfg_wdata[14] to u_config.cfg_wdata[14]/D
    FAIL  clocks    port_skew/func/SS: 0.086505 ns (at most 0.052), u_config.cfg_wdata[14]/CLK
                    at 0.3737, mean 0.2872; slew/func/TT: 176.28 ps, 56 of 7793 pins over
    FAIL  electrical port_buffers: 19 ports; slew/func/SS: 6 pins over (rule clock-gate enables)
    FAIL  structure unread inputs (the header bits that FE does not read), rec_data[0]
    PASS  routing, lvs, drc, ir (0.86%), power (6.3 mW), gatesim, equiv, crossings, parasitics

The first tree on FE left 88 ps of negative slack from ``cfg_addr`` to the
rule tables' clock-gate enables, because the gates sit about 170 ps ahead of
the registers' mean, from which the port budget counts. FE now registers
configuration writes at its pins (commit 06f16c9).

Top
---

The top placed, and its partition branch balanced the five partitions and the
top's own registers to 581.5 to 588.3 ps at SS. Its global route then failed
with 69,788 tracks of overflow, almost all on M3 and M5 over FE. ROW2 and
ROW3 took their ingress keys from FE's north edge and ROW0 and ROW1 their
egress keys from its south edge, so 725 top nets had pins on both sides of
FE, and the router kept them on M5, which FE blocks (the probe's guides for
``key0_eg_host[119]`` are two M5 boxes). Every ROW now takes both key buses
from the edge that faces it (commit 8fdcafc).

=====================================  ============  ============  =================
Figure                                 ROW           FE            top
=====================================  ============  ============  =================
stage reached                          GDS           GDS           global route
setup WNS at SS (extracted)            +1.8 ps       -38.2 ps      -
hold WNS at FF (extracted)             -27.7 ps      -35.1 ps      -
global route overflow                  0             0 (at 10%)    69,788
router violations                      0             0             -
register skew at SS                    74.1 ps       126.6 ps      -
insertion at SS                        221 to 306    247 to 374    581 to 588 (means)
SRAM lead at SS                        29.0 ps       -             -
static IR drop                         0.87%         0.86%         -
cells (without fill and taps)          25,131        29,925        -
utilization                            55.7%         72.2%         -
SLVT                                   0.2%          0.3%          -
=====================================  ============  ============  =================

.. image:: pictures/asd_row_route.png

.. image:: pictures/asd_fe_route.png

Tried and not kept
------------------

A timing ECO stage that repaired hold on extracted parasitics and then routed
every net again took ROW from +1.8 to -72.0 ps of setup and from -27.7 to
-42.2 ps of hold, since the clock nets took new routes. The same stage with an
incremental route of the changed nets stopped with "pin not visited" on
untouched SRAM read nets and then crashed. It was taken out of the flow.

On a scratch branch the tree builder ran without sink clustering, and late
registers were moved to an earlier leaf of the same clock gate nearby. On FE
at the tree stage this narrowed the register spread from 108 to 68 ps and the
worst hold from -119.7 to -69.7 ps (estimates), but on the routed ROW the
register skew went from 74.1 to 72.9 ps and setup from +1.8 to -18.6 ps.
Moving every leaf buffer onto its sinks' centre gave ROW 84.7 ps of skew and
-48.9 ps of setup. Neither was kept.

Not run: the top's detailed route, GDS and sign-off, flat timing, and the
top's clock tree and layout target checks.
