COLOMBO-ASD integration
=======================

The detector is delivered as one hard macro, ``asd_top``, which you place
beside an ingress and egress pipeline pair. It holds four ROW partitions,
one FE partition and the top's own logic, and it runs on ``clk_core`` at
1.04 ns in the base revision and at 1.00 ns in the ECO revision. This guide
gives what you need to place the macro, connect its supplies, clock and
ports, and time it in your chip. What the ports do is given in the interface
description, and how the macro is built inside in the specification.

Every level signs off in both revisions in release 1.6 (commit 85e6861,
README, Status), the project's own checks pass there in both revisions,
and the views are written from its release run (release run Y, run 32).

Outline and orientation
-----------------------

The macro is a rectangle of 347.328 by 216.864 um (width to height 1.60:1),
with its origin at the lower left corner (LEF ``SIZE`` of the base views
written from run 11). The views describe it in R0, and every edge named in
this guide and in the pin order file refers to that orientation. In R0 the
west edge faces the ingress pipeline, the east edge the egress pipeline and
the north edge the policy engine and the register port's master
(interface description, section Ports). The south edge has no pins.

The LEF obstructs every layer from M1 to M9 over the macro, from 0.863 um
above the south edge to the north edge, so you route to the pins only from
outside the outline. The macro uses M1 to M7 for signals and M8 and M9 for
its supplies (specification, section Floorplan).

Pins
----

Every signal pin is a single rectangle on an edge, 0.192 um deep into the
macro.

=====  =====  ====  =====================================  ==============================================
Edge   Layer  Pins  Span along the edge (base, run 11)     Ports
=====  =====  ====  =====================================  ==============================================
west   M4     269   y = 89.148 to 127.740 um                ``ig_desc_*``, ``fl_*``
east   M4     257   y = 83.868 to 133.020 um                ``eg_desc_*``
north  M7     323   x = 148.880 to 193.040 um               ``mr_*``, ``rp_*``, clocks, resets and test
=====  =====  ====  =====================================  ==============================================

The west and east pins lie within 25 um of the die's mid-height, in the order
in which the buses leave FE round its ends, so that no two of these nets cross
inside the macro (specification, section Floorplan). On the north edge
``clk_core`` sits at the centre (x = 173.648 um). The records, ``rst_core_n``,
``scan_en`` and ``test_mode`` lie west of it, and the register port,
``clk_cfg``, ``rst_cfg_n`` and the scan chain ports east of it.

The pin order file ``constraints/asd_top.pins.csv`` lists every signal pin
with its direction, edge, layer and order along the edge. Order counts from 1,
west to east on the north edge and south to north on the west and east edges.
It is the input from which the flow places the macro's pins, so the layout
follows it, and ``make handoff`` fails if the LEF that it writes disagrees
with it (``checks/pin_order.py``). Both revisions are held to the same file.

Power
-----

The supply pins are the macro's M9 straps: 64 for ``VDD`` and 64 for ``VSS``,
each 1.6 um wide and running from y = 1.071 to 215.739 um. The straps of
each net repeat every 5.4 um, the first ``VSS`` strap at x = 0.632 um and
the first ``VDD`` strap at x = 3.232 um (base views of run 14). Under them
the top's grid runs M8 straps at the same pitch and M7 straps at 5.4 um,
laid over each partition so that a pair straddles the middle of its M6
supply pins (specification, section Power). Sign-off of release run Y (run
32) reads the top's static drop within its 2% share (1.04%), and each
partition's within its 1% (ROW 0.84%, FE 0.34% on the worse rail); in the
1.00 ns revision 1.07%, 0.87% and 0.36%.

Because M9 is obstructed over the macro, your grid must join the straps from
above, through V9. Sign-off feeds a block over its pins on their highest
layer, so the macro's drop figures assume that every strap is held at the
supply along its whole length. Feed each strap along its length, not only at
its ends.

The drop limit of 3% on each rail belongs to the macro and starts at these
straps. It is shared as 1% inside a partition and 2% in the top, with 1.5 mW
assumed for each of the 48 SRAM macros (specification, section Power). The
drop in your grid up to the straps is not part of it. Sign-off of release
run Y (run 32) gives the macro 349.8 mW at TT in the sustained workload
(349.8 mW in release 1.5), and 360.6 mW in the 1.00 ns revision, with the
partitions' power taken from their own sign-off runs.

Clocks
------

``clk_core`` enters at the centre of the north edge on M7. The insertion delay
from this pin to every register and SRAM clock pin inside the macro is held
to at most 595 ps at every corner, with all these sinks within 100 ps of each
other (specification, section Clocks). The sinks are kept near the upper end
of that window, because your pipelines on both sides balance their own trees
to 595 ps at SS. The constraints model your pipelines' registers at 595 ps at
SS, 428 ps at TT and 329 ps at FF, since an eight-stage BUFx12f chain takes
0.72 and 0.55 of its SS delay at TT and FF (``constraints/asd_top.func.sdc``).

The timing views carry the insertion on each clock pin as clock tree path
arcs. For a rising edge they read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      201.2, 623.0                511.1, 586.0
TT      162.6, 488.4                371.4, 421.4
FF      140.2, 415.8                289.5, 325.6
======  ==========================  ==========================

These are the base views written from run 15 by ``make handoff``, without
derates (release run B, run 16, wrote the same views byte for byte); the 1.00
ns revision's views of run 15 give the same figures, as its round leaves the
trees alone. The minimum on ``clk_core`` is the arrival at a partition's clock
pin, without the partition's own tree: ``write_timing_model`` picks the
earliest and latest sink with a partition view's internal clock latency, and
then writes the sink's arrival without it. So in release 1.0's views the
``clk_core`` minimum leaves out the partition's own tree (ROW's own view reads
258.4 ps for that at SS, run 18d), and a maximum that falls on a partition
does too; do not balance against them. The top's own registers lie above 595
ps at SS, which is one of the open items below.

Views written by the flow since run 19 give each arc the latency with the
partitions' trees, as ``report_clock_latency -include_internal_latency``
reads it without derates. Release 1.1's views (``make handoff`` on release
run E, run 20) read for a rising edge:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      483.4, 562.3                249.3, 266.7
TT      361.9, 419.9                182.7, 194.5
FF      291.2, 348.4                143.9, 152.4
======  ==========================  ==========================

and the 1.00 ns revision's views the same. Release 1.2's views (``make
handoff`` on release run G, run 21) read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      471.8, 549.6                238.8, 263.0
TT      354.3, 417.3                175.3, 192.4
FF      287.0, 347.7                138.5, 151.3
======  ==========================  ==========================

and the 1.00 ns revision's views the same. Release 1.3's views (``make
handoff`` on release run I, run 22) read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      491.6, 564.6                238.8, 260.3
TT      367.9, 431.6                175.6, 190.2
FF      296.3, 358.9                139.0, 149.3
======  ==========================  ==========================

and the 1.00 ns revision's views the same. Release 1.4's views (``make
handoff`` on release run L, run 23) read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      486.2, 560.9                243.1, 269.4
TT      364.8, 426.3                178.7, 196.2
FF      294.9, 353.9                141.4, 153.5
======  ==========================  ==========================

and the 1.00 ns revision's views the same.
Release 1.5's views (``make handoff`` and ``make handoff-eco`` on release
run R, run 28) read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      475.8, 581.0                276.0, 297.0
TT      361.2, 437.5                202.4, 216.5
FF      294.7, 353.4                159.5, 169.4
======  ==========================  ==========================

and the 1.00 ns revision's views within 0.1 ps of them (``clk_core``
minimum 475.9, 361.3 and 294.7 ps).
Release 1.6's views (``make handoff`` and ``make handoff-eco`` on release
run Y, run 32) read:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      483.2, 554.4                305.2, 329.9
TT      365.6, 416.0                223.2, 240.2
FF      297.0, 339.7                175.3, 187.8
======  ==========================  ==========================

and the 1.00 ns revision's views the same.

``clk_cfg`` runs at 10 ns, asynchronous to ``clk_core``, and has its own small
tree in the north region (specification, section Clocks). In shift mode both
clock pins are driven at 10 ns.

Interfaces
----------

Every budget is a share of its clock's period, counted from the mean clock
arrival at the macro's own registers (interface description, section Ports).
An input must arrive by its share, and an output is valid by its share.
Inputs may change from the mean clock arrival on, and outputs change no
earlier than it (input and output delays of 0 for hold in
``constraints/asd_top.func.sdc``).

=====================  =====================================================  ======  ========  ================  =======  =======
Interface              Ports                                                  Edge    Clock     Budget            1.04 ns  1.00 ns
=====================  =====================================================  ======  ========  ================  =======  =======
Ingress descriptor     ``ig_desc_valid``, ``ig_desc_header[255:0]`` in        west    clk_core  arrives by 45%    468 ps   450 ps
Flag return            ``fl_valid``, ``fl_flag``, ``fl_class[1:0]``,          west    clk_core  valid by 50%      520 ps   500 ps
                       ``fl_tag[7:0]`` out
Egress descriptor      ``eg_desc_valid``, ``eg_desc_header[255:0]`` in        east    clk_core  arrives by 45%    468 ps   450 ps
Mitigation records     ``mr_valid``, ``mr_data[175:0]`` out, ``mr_ready`` in  north   clk_core  40% each way      416 ps   400 ps
Register port          ``rp_req``, ``rp_write``, ``rp_addr[15:0]``,           north   clk_cfg   40% each way      4 ns     4 ns
                       ``rp_wdata[31:0]`` in, ``rp_ack``, ``rp_rdata[31:0]``
                       out
=====================  =====================================================  ======  ========  ================  =======  =======

The descriptor and flag ports are also timed against your pipelines' own
edge, as a virtual clock ``clk_pipe`` at the insertion given under Clocks,
with the same shares. Between these pins and FE's registers the top adds only
a port buffer on each net, a BUFx4 where it drives a partition (run 15
netlist). The descriptor pins present up to 31.0 fF each at SS in the base
views of run 15, and ``test_mode`` presents 73.1 fF.

The constraints assume a BUFx4 driving every input and 10 fF on every output.
Bit 0 of ``mr_data`` is reserved and always 0, and header bits [51:0] are not
read (specification, sections Estimates and flag, and Descriptor).

Register port
-------------

The register port is the macro's only interface on ``clk_cfg``, on the north
edge east of ``clk_core``. It is a request and acknowledge handshake: you hold
``rp_req`` at 1 with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable until
``rp_ack`` is 1 for one cycle. How long a transfer takes, and how long the
port stays busy after it, are given in the interface description, section
Register port.

Every register sits in the ``clk_core`` domain. The request level and the
held words cross to ``clk_core`` through a synchroniser, and the acknowledge
and read data come back the same way. Inside the macro these crossings are
bounded to one ``clk_core`` period and have no hold check, so you do not
time any path between the two clocks.

Resets
------

Both resets are asynchronous and active low. Each reaches only the two
flip-flops of its domain's synchroniser, and its release is synchronised
inside the macro, so the constraints bound the assertion to one period of
that domain and check no removal.

================  ========  =========================  ==================================================
Reset             Clock     Minimum length             First accepted transfer after it rises
================  ========  =========================  ==================================================
``rst_core_n``    clk_core  4 ``clk_core`` cycles      a descriptor in the cycle that ends at edge *R* + 3
``rst_cfg_n``     clk_cfg   2 ``clk_cfg`` cycles       ``rp_req`` sampled at edge *Q* + 2
================  ========  =========================  ==================================================

Edge *R* is the first rising edge of ``clk_core`` at least 50 ps after
``rst_core_n`` rises, and edge *Q* the first rising edge of ``clk_cfg`` at
least 200 ps after ``rst_cfg_n`` rises. A reset of one domain alone, and what
it does to a transfer in progress, is described in the interface description,
section Resets.

Test
----

The macro has 28 scan chains with their own ports on the north edge.

=============  ==================================================  ===========
Chains         Where                                               Clock
=============  ==================================================  ===========
0 to 15        the ROWs, ROW *n* on chains 4\ *n* to 4\ *n* + 3    clk_core
16 to 23       FE                                                  clk_core
24 to 26       the top's own registers                             clk_core
27             the top's own registers                             clk_cfg
=============  ==================================================  ===========

Each chain holds at most 1,000 flip-flops of one clock domain (interface
description, section Ports). In shift mode you drive both clocks at 10 ns
with ``scan_en`` and ``test_mode`` at 1, and the constraints give the tester
30% of the period on every pin (``constraints/asd_top.shift.sdc``). The scan
flip-flops shift through their inverted output, so a chain with an odd number
of flip-flops inverts the pattern (``flow/scan_stitch.py``).

In functional use ``scan_en`` and ``test_mode`` must be held at 0. The
timing views have no arcs on either pin, because the constraints hold both at
0. With ``test_mode`` at 1 each reset bypasses its synchroniser.

Timing views
------------

The Liberty views are written for SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
FF (0.77 V, 0 C), each in an OpenSTA session with only that corner loaded, so
that no view takes another corner's delays. Each is timed through the
partitions' own views of the same corner and revision.

* The views leave out the input drivers and the output loads of the
  constraints, so your drivers and loads time into the pins. Outputs have
  delay tables over load.
* They carry no derate. Sign-off times the macro with 5% on cells and nets,
  and 10% on the SRAMs. Apply your own derates to the arcs.
* The register file ``fakeregfile_128x64`` has a typical view only, which
  serves every corner. Every figure that passes through an SRAM (the ROW's
  read-modify-write, and with it the views at SS and FF) is an estimate.
* ``VDD`` and ``VSS`` appear in the views as pins without arcs.

The netlist holds the ROW, FE and top modules in one file and includes the
tap cells, which have no timing view. For a flat analysis you read the top's
SPEF and each partition's SPEF on its instances (``u_row0`` to ``u_row3``,
``u_fe``). ASAP7 has one extraction rule set for every corner, so each SPEF
serves SS, TT and FF alike.

The SDC files of the hand-off are the committed constraints as OpenSTA reads
them on the routed database, at the revision's period. The committed files
take each port budget from the sign-off command's own helper, so the written
files name instead the register clock pin nearest the mean arrival at SS.
The hand-off reads the parasitics before the constraints, so it names
sign-off's pin (release 1.6: ``u_regs.local_read[24]`` for ``clk_core``
in both revisions and ``request`` for ``clk_cfg``; release 1.5:
``mr_data[54]`` at 1.04 ns and ``u_record_queue.entry[55]`` at 1.00 ns,
``held_wdata[15]``). Release 1.4's SDC files chose it on
arrivals without wire parasitics.
The commented sources are ``constraints/asd_top.func.sdc`` and
``constraints/asd_top.shift.sdc``.

Revisions
---------

Two revisions are delivered. The base runs ``clk_core`` at 1.04 ns (962 MHz)
and the ECO revision at 1.00 ns. The ECO keeps the RTL, the outline, the
pins and the partitions' placement of the base, so you place the macro the
same way for both. The setup uncertainty stays at 31.2 ps in both
(``constraints/asd_top.func.sdc``).

You build each revision's views with make:

=====================  ==============================================================
Command                Result
=====================  ==============================================================
``make handoff``       the base revision in ``build/handoff/base/``, after bringing
                       every level up to date
``make handoff-eco``   the ECO revision in ``build/handoff/eco/``, from the ECO's
                       routed databases as they are
=====================  ==============================================================

The base is read from ``build/asd_top``, ``build/asd_row`` and
``build/asd_fe``, and the ECO revision from the ``eco`` folder under each. The
folders are make variables (``HANDOFF_TOP_base``, ``HANDOFF_ROW_base``,
``HANDOFF_FE_base`` and the same with ``_eco``), so you can point a revision
at other routed databases, for example
``make handoff-eco HANDOFF_TOP_eco=build/eco2/asd_top``. Each folder must
hold ``final.odb``, ``final.spef`` and ``final.v``, and the top's also
``final.gds`` with the partitions streamed in.

Each revision's folder holds:

======================================  =============================================================
File                                    Contents
======================================  =============================================================
``asd_top.gds``                         layout of the macro with the partitions
``asd_top.lef``                         abstract with pins and obstructions
``asd_top_SS.lib``, ``_TT``, ``_FF``    timing views
``asd_top.v``                           netlist of the top and both partitions
``asd_top.spef``                        parasitics of the top's nets
``asd_row.spef``, ``asd_fe.spef``       parasitics of each partition, for its instances
``asd_top.func.sdc``, ``.shift.sdc``    constraints of both modes
``asd_top.pins.csv``                    pin order
``manifest.txt``                        revision, period, source folders and a SHA-256 of each file
======================================  =============================================================

The stages are stamped by the content of their inputs, like the rest of the
flow, and their logs and wall times go to ``build/handoff/logs/``. On the
routed databases of run 11 the base took 137 s at four threads, of which the
partitions' views took 90 s, and a second ``make handoff`` with nothing
changed took 4 s.

What is open
------------

Every miss of sign-off and of the project's own checks is listed, with its
figure, in ``signoff/pending``, which is empty in release 1.6, and the
README lists the remaining open items (README, Known issues and Open
items). In release 1.6, flat timing is met in both revisions (setup +3.6 ps at 1.04 ns and
+0.3 ps at 1.00 ns at SS, hold +4.9 ps and +5.0 ps at FF), the flat
insertion lies between 503.9 and 560.6 ps at SS midway between early and
late arrival with a sink window of 56.7 ps (the latest late arrival is
596.7 ps), the SRAM lead is 27.7 to 29.3 ps, the partitions' register
means lie 7.5 ps apart with the top's own, ROW's and FE's registers spread
23.7 and 25.9 ps at SS, and no clock tree pin exceeds 60 ps at any corner
(55.0 ps at SS on the top). The rest of this section describes
release 1.5 and earlier. Release 1.4's RTL has three functional faults that
release 1.5 repairs (run 27): an ingress event presented in the few cycles
before a secret apply could read the cleared row while FE still counted
that row, and flag a balanced host; events in flight at a secret apply
wrote their old counts back into the cleared row; and a ``STATUS`` write
that a core reset held acted after the reset and cleared ``CORE_RESET``,
so that software did not see the reset. Do not integrate release 1.4. The
last clock tree path arcs above, and the drop and power figures, are
release 1.6's (commit 85e6861, release run Y, run 32); the other figures of this
description are release 1.0's (commit ce54664, runs 15 and 16) unless a
run is named. The pin order and the outline are the same in all seven
releases. In release 1.5 flat timing is met in both revisions (setup
+7.8 ps at 1.04 ns and +3.5 ps at 1.00 ns at SS, hold +5.0 ps at FF), the
flat insertion lies between 493.0 and 583.1 ps at SS with a sink window of
90.1 ps, the SRAM lead is 25.5 ps and the partitions' register means lie
13.2 ps apart with the top's own; ROW's registers spread 36.7 ps at SS
(35 ps allowed), and 2 clock tree pins of FE (64.5 ps) and 6 of the top
(82.4 ps) miss the 60 ps slew at SS. Since release 1.0, the top's port
buffers of the descriptor and flag pins stand beside their pins (run 18),
each ROW's clock leaf stands in a window of rows at its pin in the channel
beside FE (run 19), every level's tree stage buffers the clock tree nets
whose loads see a slow edge (run 20), the partitions' closing rounds
balance their registers and set ROW's SRAM lead by threshold swaps on the
tree (run 21), they speed up the drivers of slow tree nets (run 22), and
FE's tree stage and closing round shorten its slowest tree nets (run 23).
In release 1.0 the open items that bear on integration are the clock
insertion of the top's own registers (above 595 ps at SS), the sink window
(158 ps flat at SS against 100 ps), and flat setup at FE's descriptor inputs, which
misses by 35.1 ps at 1.04 ns and 55.6 ps at 1.00 ns when the pipelines'
edge arrives at 595 ps. The hand-off holds no separate description of the
scan chains' order and length, which you trace in the netlist.
