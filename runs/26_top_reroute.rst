Run 26: the top's first closing round routed in a further session, and builds alike byte for byte
=====================================================================================================

Release run M, ``make -j3 signoff`` from a clean clone at 7f2d6a8 with an
empty build folder, signed off ROW, FE and their 1.00 ns revisions, and
stopped in the top's first closing round. The second build of the top on
run 24c's partition views, beside it in the working build folder, stopped
at the same place with the same two violations. This run finds why, changes
the round's end, compares the two builds file by file, and makes release
run N from the result.

Runs:

- release run M: ``make -j3 signoff`` in a clean clone at 7f2d6a8, started
  06:37:21, ended with status 2 after 2:36:32;
- the working build (run 24's, ``make LEVEL=asd_top eco``, the top from its
  floorplan on 24c's views), stopped in the same stage;
- run 26a: ``flow/eco_reroute.tcl`` at cef8055 on the working build's
  ``5_4_close_1.reroute.odb``, four threads, by hand (``make explore``);
- run 26b: ROW's global route stage (``flow/route_global.tcl``) twice from
  the working build's ``4_cts.odb``, eight threads, one after the other;
- run 26c: the top's second closing round, finish, views and 1.00 ns
  revision in the working build, from 26a's database, and the top's
  record runs (``--record`` on placement, routing, slack, constrained and
  exceptions);
- release run N: ``make -j3 signoff`` in a clean clone at bc8b1c2 with an
  empty build folder (section Release run N).

The top's first closing round
-----------------------------

The round (``flow/eco.tcl``, repairs ``skewvt partitions design setup
hold``) added 31 hold buffers and the partition padding buffers, and its
detailed route met DRT-1231 twice at scan enable pins that it had not
touched, unrouted those nets and ended with 89 violations. As the round
does since run 18, it wrote its database and routed it again in a new
session (``flow/eco_reroute.tcl``). Release run M's log::

    eco: 1800 s  router: 89 violations, 2 reruns after DRT-1231
    eco: 1800 s  router: routed again in a new session from build/asd_top/5_4_close_1.reroute.odb
    eco: 2083 s  DRT-1231 at u_record_queue.entry\[241\]$_DFF_P_/SE, net net1463 routed again
    eco: 3184 s  router: 2 violations in a new session, 1 reruns after DRT-1231
    Error: eco_reroute.tcl, 26 eco: 2 routing violations left, see build/asd_top/5_4_close_1.drc.rpt

and its report, the same in both builds::

    violation type: Metal Spacing
        srcs: net:VDD net:clk_core_partition_trunk_1_clock
        bbox = (82.5300, 129.8430) - (82.5660, 129.8610) on Layer M1
    violation type: Metal Spacing
        srcs: net:VDD net:clk_core_partition_trunk_1_clock
        bbox = (82.5340, 129.8340) - (82.5710, 129.8610) on Layer M2

The trunk net ends there at the input of ``clk_core_partition_leaf_1``
(BUFx12, R0, at x = 82.512, y = 129.6 um), whose row's VDD rail lies at
y = 129.87 um. The round's partition padding put
``clk_core_partition_close_u_row0_0`` (BUFx3) on the row below it, and four
BUFx12f wire buffers stand beside it. The router's access to the leaf
buffer's pin came within spacing of the rail on M1 and M2, and 64 more
iterations in the new session kept both violations. Both builds had made
the same new-session database (``5_4_close_1.reroute.odb``,
f018f82a34141264 in both).

The change (cef8055): where a new session leaves violations, the signal
nets that the report names are unrouted (supply nets are left), the
database is written, and one further new session routes it; at most two
sessions, then the round fails as before. Run 26a on the working build's
database:

====================================  ==============  ==========  ==========
Session                               Run             Violations  Ended at
====================================  ==============  ==========  ==========
the round's own                       working build   89          1,800 s
new session 1                         26a             2           1,521 s
new session 2, trunk net unrouted     26a             0           2,813 s
====================================  ==============  ==========  ==========

(Run 26a's times count from its own start.) Run 26a read its own timing
line at 1.00 ns: ``make explore`` passes make's ``ECO_PERIOD_PS`` (1000)
over the one given in the environment. The build's
``close_report_1.txt`` gives that line as the second round read the same
database and parasitics at 1.04 ns: setup +24.2 ps at SS, hold +9.5 ps at
FF. The database and parasitics do not depend on the period.

The top after both rounds (run 26c)
-----------------------------------

==============================================  ======================  ==============
Figure                                          Run 24's top (trial)    Run 26c
==============================================  ======================  ==============
close round 1, setup at SS, hold at FF          -                       +24.2, +9.5 ps
close round 2 (``drive holdvt``)                +16.0, +10.0 ps         +7.7, +10.0 ps
sign-off setup at SS, 1.04 ns (record run)      +16.0 ps                +7.1 ps
sign-off setup at SS, 1.00 ns (record run)      -                       +5.2 ps
sign-off hold, both revisions                   +10.0 ps                +10.0 ps
routed wire (sign-off)                          118,401 um              118,712 um
cell area (sign-off)                            1,473.7 um2             1,466.1 um2
==============================================  ======================  ==============

The second round swapped three cells to RVT for hold; its extracted setup
fell from +24.2 to +7.7 ps, which the round's own timing line shows but
whose path was not read. The 1.00 ns round swapped 11 cells and routed
nothing. The trial top of run 24 was closed partly on 24a's FE views, so
its figures are not a like-for-like comparison.

Two builds of one commit
------------------------

``checks/compare_builds.py`` on run 24's working build and release run M's
build, both of 0626355's flow for ROW and FE (the commits from there to
7f2d6a8 change records and documents only):

==============================  ======================================  ===========================================
Files                           ROW, both revisions                      FE, both revisions
==============================  ======================================  ===========================================
DEF, netlist, LEF               same                                     same
Liberty views, latency tables   same                                     same
final database                  differs (322 bytes, same size)          same
stream file                     differs (129 date records)              differs (date records)
parasitics                      differs (the ``*DATE`` line)            differs (the ``*DATE`` line)
==============================  ======================================  ===========================================

- The stream files differ only in the BGNLIB record (1) and the BGNSTR
  records (128 in ROW's), which hold the time of writing. Since cef8055
  ``flow/gds_dates.py`` sets them to 2000-01-01 00:00:00 after each stream
  file is written; with it, both builds' ROW stream files have one SHA-256
  (bf7a875b37e48c10). It fails on a file whose records do not fit it or
  that has no ENDLIB (seen on a file cut to 1,000 bytes).
- The parasitics differ only in the ``*DATE`` line. Since cef8055 the
  finish stage writes ``*DATE "not recorded"``.
- ROW's final databases differ in 322 bytes of object ids in three places,
  with one size; DEF, netlist and views agree. The first stage database
  that differs is the global route's (``5_1_groute.odb``): release run M
  has 2a882b809728cc8c, the working build 936f0cd3d820c06e, while the DEF
  and the route guides written from both agree (5b1f0fd6716162c7,
  55993d48166c07c1). Run 26b ran the stage twice on the working build's
  tree database and gave release run M's 2a882b809728cc8c both times. The
  working build's global route was made in a session of run 24 that was
  not kept; what differed in it was not traced. The top's global route
  database differs the same way between the two builds (e110dacda6b7b0cc
  against da15a948243004c7), while its detailed route, fill and the first
  closing round's new-session database agree.

Release run N
-------------

``make -j3 signoff`` in a fresh clone at bc8b1c2 (the flow of cef8055, the
records of run 26c) with an empty build folder, started 15:58:00,
ended 19:53:56 with status 2 after 14,156 s (3:55:56, GNU time); the
top's first closing round ended in its second new session with 0
violations, as in run 26a. The top's power reads 350.3 mW and
361.2 mW with the partitions' runs (release run L: 350.2 and 361.1 mW),
its static drop 1.04% and 1.07%; every record check passed.

==============================  ==========================  ==========================
Configuration                   Verdict                     Setup at SS, hold
==============================  ==========================  ==========================
``asd_row``                     SIGNOFF PASS                +28.0 ps, +4.1 ps
``asd_row_eco``                 SIGNOFF PASS                +0.7 ps, +4.9 ps
``asd_fe``                      SIGNOFF PASS                +12.9 ps, +5.0 ps
``asd_fe_eco``                  SIGNOFF PASS                +6.3 ps, +4.8 ps
``asd_top``                     SIGNOFF PASS                +7.1 ps, +10.0 ps
``asd_top_eco``                 SIGNOFF PASS                +5.2 ps, +10.0 ps
==============================  ==========================  ==========================

The project's checks in the same make (``make project-checks``):

====================================  ===========================================================
Check                                 Release run N
====================================  ===========================================================
four-state run, scan shift            pass (28 chains of the top, 4 of ROW, 8 of FE)
flat timing, both revisions           pass, 0 of 11 items failed in each
``make targets``                      pass, 0 of 10 failed (FE 57.5%, ROW 55.5%)
ECO changes                           pass (ROW 0.19% added, FE and top none)
clock tree, both revisions            fail, 3 of 43 items: flat insertion 499.6 to 637.8 ps at
                                      SS, sink window 138.2 ps at SS and 105.7 ps at TT
clock slew, both revisions            fail, 20 of 24 items: ROW 65.2 ps, FE 60.9 ps, top
                                      79.3 ps at SS (2, 1 and 8 pins)
====================================  ===========================================================

The top's port paths against ``clk_pipe`` on release run N's top (``make
LEVEL=asd_top port-paths`` in the release clone, on sign-off's
parasitics): ``ig_desc_header[230]`` +217.5 ps, ``eg_desc_header[178]``
+239.7 ps and ``fl_flag`` +178.5 ps at SS, ``ig_desc_header[150]``
+56.3 ps, ``eg_desc_header[105]`` +52.4 ps and ``fl_tag[0]`` +62.5 ps at
FF. The first, excerpted, with the virtual clock's latency::

    0.0    0.0   clock clk_pipe (rise edge)
  595.0  595.0   clock network delay (ideal)
  468.0 1063.0 v input external delay
    1.2 1064.2 v ig_desc_header[230] (in)
   34.8 1099.0 v input784/Y (BUFx4_ASAP7_75t_L)
    1.2 1100.2 v u_fe/ig_desc_header[230] (asd_fe)
 1040.0 1040.0   clock clk_core (rise edge)
    1.1 1201.8 ^ u_fe/clk_core (asd_fe)
  147.1 1317.7   library setup time
         217.5   slack (MET)

The top of release run N and of the working build (run 26c) compared with
``checks/compare_builds.py``: all 17 files that both builds have are the
same (the top's base database 76f95265b8f5930b, its 1.00 ns database
a0d1f3a370221d5f); ``make signoff`` writes no 1.00 ns views of the top, so
those 7 files are missing in the release build. ROW and FE of release runs
M and N: 24 of 24 files the same at each level, once release run M's stream
file and parasitics had their dates set as bc8b1c2's flow sets them (by
hand, on copies).

Pictures: ``runs/pictures/asd_top_route_26.png`` and
``asd_top_clock_26.png``, the top of run 26c (the same database as release
run N's), from ``make LEVEL=asd_top final-picture`` in the working build;
the clock picture shows the top's own tree nets crossing FE.

ROW and FE came out as in release run M (section above). The project's
checks on the working build of run 26c, which has the same partitions and
the top of run 26a and 26c, had given the same misses before the release
run ended (flat timing met in both revisions at SS and FF in both modes,
scan shift through all 28 chains of the top and the four-state run passed,
``make targets`` 0 of 10 failed).

The misses, read on the working build:

- ROW's and FE's, as in run 24 (``signoff/pending``).
- The top's own tree: the tree builder's leaf net ``clknet_leaf_3_clk_core``,
  driven by ``clkbuf_leaf_3_clk_core`` at y = 92.6 um, south of FE, loads
  two delay cells beside it and the tree builder's delay buffer
  ``delaybuf_1_clk_core`` at y = 123.7 um, north of FE, whose net
  ``delaynet_1_clk_core`` drives one delay cell north and one back south of
  FE. The leaf net routes 119.7 um (M4 39.8, M6 48.2, M7 30.0 um) for loads
  31 um apart, and the buffer's input reads 79.3 ps at SS. The top's own
  2,144 registers spread 517.6 to 637.8 ps at SS (120.2 ps), so the flat
  insertion reaches 637.8 ps and the sink window 138.2 ps; the partitions'
  register skew, SRAM lead and register means are met (25.0, 26.3 and
  5.4 ps). Release run L's top read 44.9 ps at most and met both targets.
  Why the tree builder clustered registers from both sides of FE into one
  leaf in this floorplan and not in release run L's was not traced.

What went unchecked
-------------------

- Why the router's new session kept the two spacing violations for 64
  iterations, and why the further session cleared them, was not traced in
  the router.
- The second closing round's fall in setup from +24.2 to +7.7 ps was not
  read path by path.
- The cause of the object-id difference in the working build's global
  route database was not traced.
