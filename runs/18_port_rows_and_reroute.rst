Run 18: rows for the top's port buffers, and a closing round routed again in a new session
==========================================================================================

Runs, all at four threads and eight for routing:

- run 18a: the top at 752c090 in the working copy's build folder, from its
  taps stage on run 17b's partitions (their views byte for byte the same
  as a clean build's at 752c090), to its first closing round, which failed
  (below);
- run 18b: ``make -j3 signoff`` in a fresh clone with an empty build folder
  at 752c090; ROW and FE signed off in both revisions, and the top stopped
  in its first closing round as in run 18a, on the same 66 violations;
- scratch runs of the top's first closing round on run 18a's filled
  database (``make LEVEL=asd_top explore SCRIPT=flow/eco.tcl`` with the
  stage's settings, its output outside the build folder): three more passes
  in the round's session, unrouting the nets in and around the violations,
  one detailed route in a new session, and the round at c0ea968;
- run 18c: ``make -j3 signoff`` in a fresh clone with an empty build folder
  at 326dc2e, the run that this record's figures come from;
- run 18d: ``make -j3 signoff`` and then ``make handoff handoff-eco`` in a
  fresh clone with an empty build folder at c4c5416, which holds the top's
  renewed figures, the removed pending row and the strap pitch setting.

Causes found
------------

Port buffers at the die's corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 17 found the cause of both remaining timing misses (flat setup at FE's
classifier inputs, and output setup on ``fl_flag`` in the top's 1.00 ns
revision): the top's port buffers of the descriptor and flag pins stood at
the die's corners. Read on run 17d's routed top with a probe script::

    port cells 526, 526 over 20 um from their pin, worst 106.2 um (input413 for eg_desc_header[128])

The pins lie on the west and east edges, between y = 83.9 and 133.0 um,
beside FE's ends. Between each edge and the partitions there is a strip
4.2 um wide (core edge 0.432 um, partitions from 5.184 um, halo 0.54 um)
over the whole height, but the top dropped every row narrower than 10.8 um,
so that no row could miss every supply strap, and the strips had no row.
The nearest rows to those pins were the ones along the die's north and
south edges.

Read on the top's grid, the core's M7 pairs (VSS at 2.160 to 2.704 um, VDD
at 2.800 to 3.344 um, then every 5.4 um) put a whole pair inside the west
strip, but on the east the VSS strap at 342.360 to 342.904 um ran inside
the partitions' halos: pdngen had cut it beside the partitions and laid its
pieces aside at 344.640 and 344.960 um. So the strips could hold rows once
each carries a whole pair.

Changes (752c090): the core's M7 pairs move 0.768 um east (offset 2.768,
twelve M7 pitches, so their track relation stays), which puts VSS at 2.928
to 3.472 um and VDD at 3.568 to 4.112 um in the west strip and VSS at
343.128 and VDD at 343.768 um in the east strip, each over the whole
height; the top keeps rows down to 4.0 um. The taps stage then split 763
rows, and 618 rows hold pieces in both strips; the grid check read every
shape on VDD and VSS connected (PSM-0040). With the old offset and the new
rows, the grid check also passed (pdngen's pieces beside the partitions fed
the east strip's VSS rails), so the offset moved for straight straps over
the strips, not to pass that check.

Judged at placement and global route (run 18a)::

    port cells 526, 0 over 20 um from their pin, worst 1.1 um (input377 for eg_desc_header[125])   (3_place)
    port cells 526, 0 over 20 um from their pin, worst 1.7 um (input828 for ig_desc_header[6])     (5_1_groute)
    route_global: before repair  worst slack max 2.43  worst slack min -2.06
    route_global: after repair   worst slack max 2.43  worst slack min 5.11

Global route ended with no overflow on any layer.

A closing round's violations kept by the router's session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18a's first closing round at the top added 87 cells (hold buffers and
the partitions' padding). Its detailed route stopped with DRT-1231 on two
record-queue pins, routed those nets again, and then ended with 66
violations (shorts and end-of-line keep-outs at M2 to M4), 59 of them
within 1.5 um of a new hold buffer in the record queue's region. Three
more passes in the round's session each ended at the same 66, and run 18b,
a clean build, stopped at the same place with the same lines::

    eco:  114 s  DRT-1231 at u_record_queue.entry\[1110\]$_DFF_P_/SE, net net1433 routed again
    eco:  114 s  DRT-1231 at u_record_queue.entry\[1150\]$_DFF_P_/D, net rec_data\[94\] routed again
    eco:  421 s  router: 66 violations, routed again (1)
    eco: 1021 s  router: 66 violations, routed again (3)
    Error: eco.tcl, 687 eco: 66 routing violations left, see build/asd_top/5_4_close_1.drc.rpt

In scratch runs, unrouting the 52 nets that the report names, and then the
865 nets with a pin on a cell within 1 um of a violation, left 66 each time:
the router fell from 2,190 violations to 66 by its sixth iteration and kept
66 through iteration 64. One detailed route in a new session on the
round's database (written before its extra passes) ended with none in its
first iteration, in 91 s::

    [INFO DRT-0199]   Number of violations = 0.
    reroute: 0 violations after 91 s

So the violations came from what the router keeps in the round's session,
not from the placement; what it keeps was not traced inside the tool.

Change (c0ea968): a round whose own detailed route leaves violations writes
its database and routes it in a new session (``flow/eco_reroute.tcl``),
which ends the round (antennas, database, extraction, timing) and fails if
any violation is left; the shared end of a round is in
``flow/eco_common.tcl``. On run 18a's filled database::

    eco:  421 s  router: 66 violations, 1 reruns after DRT-1231
    eco:  421 s  router: routed again in a new session from .../5_4_close_1.reroute.odb
    eco:  590 s  router: 0 violations in a new session
    eco:  598 s  after routing (extracted afresh)               setup     9.7 ps (0 failing, tns 0.0) at ss, hold    10.0 ps at ff (0 failing),    21.1 ps at ss

The round's failing end (violations left) was seen in runs 18a and 18b.

Run 18c
-------

``make -j3 signoff`` in a fresh clone at 326dc2e (4,849 s, status 2, since
the project's own checks miss). ROW's and the top's databases came out
byte for byte the same as run 18a's and the first clean build's; FE's
databases differed from run 17b's while its timing views and LEF were byte
for byte the same. The top's first closing round, as in the scratch run::

    eco:   16 s  cells: 87 added, 0 removed, 0 swapped in place, 0 resized, 0 moved
    eco:  421 s  router: 66 violations, 1 reruns after DRT-1231
    eco:  421 s  router: routed again in a new session from build/asd_top/5_4_close_1.reroute.odb
    eco:  591 s  router: 0 violations in a new session
    eco:  599 s  after routing (extracted afresh)               setup     9.7 ps (0 failing, tns 0.0) at ss, hold    10.0 ps at ff (0 failing),    21.1 ps at ss

and its 1.00 ns round swapped one cell to SLVT (before -14.3 ps, after
routing +14.3 ps at SS). Sign-off in that run::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL asd_top_eco (not signed off): 29 passed; failed: slack; not applicable: lock, antenna, rebuilt, faults
            fail pending/*: nothing fails under the pending row asd_top_eco:slack: remove the row

While that run's top sign-off ran, the top's figures in
``runs/signoff.csv`` were renewed from its layout with ``signoff run
--only placement,routing,power,slack,constrained,exceptions --record`` (wire
length 220,549 to 106,704 um, setup +4.7 to +9.9 ps; at 1.00 ns -25.5 to
+14.5 ps), since the port buffers' detours were gone; the base top's own
``record`` check read the renewed file and passed. The pending row
``asd_top_eco:slack`` was removed, and ``signoff run --release`` ran again on
run 18c's top in both revisions:

::

    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

So every level of run 18c's layout signs off in both revisions with the
release bars, the top's runs beside its partitions' runs of the same
``make -j3 signoff``.

==========================  ============  ============  ============
Sign-off, run 18c           ROW           FE            top
==========================  ============  ============  ============
setup at SS, 1.04 ns        +7.3 ps       +7.6 ps       +9.9 ps
hold, worst corner          +5.2 ps       +4.2 ps       +10.0 ps
clock pin slew at TT        26.6 ps       39.5 ps       26.9 ps
static drop                 0.84%         0.93%         1.13%
setup at SS, 1.00 ns        +0.7 ps       +5.1 ps       +14.5 ps
hold, 1.00 ns               +5.2 ps       +4.2 ps       +10.0 ps
static drop, 1.00 ns        0.87%         0.97%         1.16%
==========================  ============  ============  ============

The project's checks in run 18c against run 17d:

=========================================  ======================  ======================
Figure                                     run 17d                 run 18c
=========================================  ======================  ======================
top port cells over 20 um from their pin   526 (up to 106.2 um)    0 (up to 1.7 um)
top wire length (sign-off)                 220,549 um              106,704 um
flat setup at SS, 1.04 ns                  -24.8 ps (14)           -4.90 ps (1)
flat setup at SS, 1.00 ns                  -49.7 ps (40)           -0.32 ps (1)
flat setup in FE's group at SS             -24.8 ps                +7.64 ps
flat hold at FF                            +2.5 ps                 +4.26 ps
partition register means flat at SS        22.1 ps apart           21.6 ps apart
flat insertion at SS                       516.0 to 637.2 ps       509.2 to 577.3 ps
flat sink window at SS / TT                121.2 / 106.3 ps        68.2 / 55.8 ps
FE register skew flat at SS                58.9 ps                 58.9 ps
SRAM lead alone / flat at SS               27.4 / 28.6-30.4 ps     27.4 / 28.6-30.0 ps
top clock tree pins at TT (worst, count)   113.4 ps (28)           81.0 ps (5)
statistics counter cells south of FE       142                     0
FE utilization                             68.9%                   68.9%
=========================================  ======================  ======================

The one flat setup miss is the record queue's entry gate enable
``u_record_queue.g_entry[3].u_entry_gate.u_cell/ENA`` after the input
``mr_ready``: the same path reads +12.5 ps with the top alone, where the
input's budget counts from 563.5 ps, and -4.9 ps flat, where it counts from
580.9 ps, the mean over every register with the partitions' in it. In the
1.00 ns revision the round swapped a cell on it to SLVT, and it reads
-0.32 ps flat.

Why the partitions' registers come out later flat than the top's padding
aims: the padding adds each partition's mean register latency, written by
its abstract stage (``flow/abstract.tcl``) with an ideal edge at the
partition's clock port, since that stage reads the constraints without a
driving cell. Timed again on run 18c's routed partitions in a scratch
session at SS, with an input slew on ``clk_core``::

    asd_row: ideal edge 313.9 ps, 15 ps 318.7 ps, 56 ps 329.1 ps, 86 ps 334.6 ps
    asd_fe:  ideal edge 394.3 ps, 15 ps 398.8 ps, 56 ps 410.2 ps, 86 ps 416.4 ps

The top's tree delivers 86.2 ps of slew to ROW0's clock pin, 55.5 to 56.8 ps
to the other ROWs and 14.8 ps to FE at SS (``make clock-slew``), so the
partitions' registers lie about 21, 15 and 5 ps later than the padding
counts; the flat check reads the ROWs' means 10.5 to 21.6 ps and FE's 7.5
ps after the top's own (midpoints of early and late, where the padding
compares late arrivals). The cure, a latency for
the slew that each partition's pin sees, was found after run 18c and was
not built.

In run 18c the placer put every statistics counter north of FE (442 cells,
none south; run 17d had 142 south of FE), beside the record queue, and the
south logic region holds 24 cells. Their gated branches no longer cross FE,
and the flat insertion and sink window now pass. Why the placer moved them
was not traced.

``make four-state`` and ``make scan-shift`` passed (4, 8 and 28 chains);
the ECO changes are 0.01%, 0.00% and 0.00% of the instances. Flat timing,
clock tree (FE's skew and the partitions' means), clock slew and targets
(FE's utilization) fail, each in ``signoff/pending``.

The grid stage's rerun
~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=asd_top final-picture`` and ``make handoff`` in run 18c's clone
each ran the top's grid stage again (``stamp: build/asd_top/2_6_pdn.inputs
changed``) though no input had changed; its database came out the same, so
nothing after it ran again. The stage's settings name the partitions' strap
pitches, which the top does not set: under ``make signoff`` and ``make
handoff`` they came from the calling make's environment (ROW's 5.4 and 5.4),
and nothing when the top was made alone. The pitches are now set empty for
every level that does not set them (``flow/config/common.mk``), so the
stamp no longer depends on the caller. The ``make handoff`` was stopped
during that stage, while the top's sign-off read the same build folder.

Run 18d
-------

``make -j3 signoff`` in a fresh clone at c4c5416 ran for 4,903 s and ended
with status 2, since the project's own checks miss::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's and ROW's databases are byte for byte run 18c's (the top's
``final.odb`` and its 1.00 ns revision's), FE's timing views too, while
FE's database differs again. The project's checks read the same figures as
run 18c: flat setup -4.90 ps (-0.32 ps at 1.00 ns), the partitions' means
21.6 ps apart, FE's register skew 58.9 ps, the clock tree pins and FE's
utilization as before; four-state, scan-shift and the ECO counts pass. Its
row in ``runs/runs.rst`` gives the worst of the six configurations (setup
+0.7 ps, ROW at 1.00 ns; hold +4.2 ps, FE).

What went unchecked
-------------------

- Run 18d is not made a release (README, Status). Commits after c4c5416
  change records, documents and the reason text of a pending row only.
- In the clean clone the lock check is not applicable; ``signoff lock`` in
  the working copy passes.
- The hand-off views were written from run 18c's layout in its clone
  (``make handoff handoff-eco``, 331 s; ``pin_order: PASS`` on both) and
  not committed or released; ``doc/integration.rst`` stays release 1.0's.
  Their clock tree path arcs on ``clk_core`` read 225.1 ps (min) and
  158.9 ps (max) at SS for a rising edge, while the top's register clock
  pins arrive at 185.3 to 569.5 ps late at SS (scratch session on the
  routed top); release 1.0's views read 201.2 and 623.0 ps. Which pins
  ``write_timing_model`` covers in these arcs was not traced.
- The failing end of ``flow/eco_reroute.tcl`` was seen once on a bad input
  (a record queue register moved onto its neighbour in the top's filled
  database): the new session stopped with DRT-1231 and status 2. A route
  that ends with violations in the new session was not produced.
- Why the router keeps the same violations within the round's session, and
  why the placer moved the statistics counters north, were not traced
  inside the tools.
