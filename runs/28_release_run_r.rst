Run 28: release run R, the repairs of run 27 laid out from a clean checkout
===========================================================================

Release run R is the build of the design with run 27's three functional
repairs, the routed hold repair of c436d24, the SLVT check of the 1.00 ns
revision and the hand-off's reading order, from a clean clone with an
empty build folder. It took three ``make`` invocations on one build folder:

1. ``make -j3 signoff`` in a clean clone at 49ae2b0 with an empty build
   folder, started at 21:21. It signed off ROW and FE in both revisions,
   built the top through its closing rounds, final stage and views, and was
   ended by the end of the working session in the top's 1.00 ns round's
   route.
2. The same ``make -j4 signoff`` in the same clone, started at 03:46; the
   fourth job lets the top's 1.00 ns round run beside the four partition
   sign-offs, which the make runs again. The stamps ran no finished stage
   again; the partitions signed off again (below) and the top's 1.00 ns
   round was stopped by hand at 04:02, once its edits matched run 28a's line
   for line, which had routed to -0.6 ps (section The top's 1.00 ns round).
   6c77cb6 gives that round a 10 ps setup margin, and ``make LEVEL=asd_top
   eco`` in a clean clone at 6c77cb6 on the same build folder ran that
   round alone (3,366 s to its routed timing). 626ad68 records the top's
   figures from that build.
3. ``make -j4 signoff`` in a clean clone at 626ad68 on the same build
   folder, started at 05:14: the stamps ran no stage again, the stream
   files were written again (their rules go by file dates, and a new clone's
   files are newer) and came out the same by SHA-256 (ROW's and FE's of
   both revisions as in runs 27b and O, the top's base as in run 28a), and
   every sign-off and project check ran.

So every database of release run R was built from committed files, all but
the top's 1.00 ns revision at 49ae2b0, and that one at 6c77cb6, which
changes only that round's margin; the verdicts below are those of the third
invocation. This record gives them, run 28a, a probe of the top, and the
hand-off written from the build.

Runs:

- release run R, four threads (eight for routing), three make jobs in
  the first invocation and four in the others;
- run 28a: the top alone (``make LEVEL=asd_top final abstract eco``) at
  49ae2b0 in a clone whose build folder held copies of run 27b's ROW and
  release run O's FE, started at 21:21 at the lowest CPU priority beside
  release run R, to read the top's closing rounds ahead of it; it ran to
  the end of the top's 1.00 ns round (exit 0);
- ``checks/compare_builds.py`` between release run R and runs 27b, 28a and
  O;
- ``checks/targets.py --only slvt`` on release run R's ECO databases;
- ``signoff run --only ... --record`` of the top in both revisions (626ad68);
- ``make handoff handoff-eco``, ``make LEVEL=asd_top port-paths`` and
  ``make LEVEL=asd_top final-picture`` on release run R's build.

ROW and FE
----------

Sign-off's verdicts (``signoff run --release``, in ``make signoff``)::

    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record passed at both levels in both revisions, against the figures of
run 27b (ROW) and release run O (FE) in ``runs/signoff.csv``. Sign-off's
figures (``report.json`` of each run):

=================  ===========  ============  ===========  ===========
Figure             ROW          ROW, 1.00 ns  FE           FE, 1.00 ns
=================  ===========  ============  ===========  ===========
setup at SS        +10.7 ps     +1.6 ps       +10.3 ps     +6.0 ps
hold (FF)          +5.0 ps      +5.0 ps       +5.8 ps      +5.5 ps
power              85.26 mW     87.89 mW      7.37 mW      7.66 mW
static drop        0.84%        0.87%         0.35%        0.36%
wire               196,453 um   196,522 um    281,071 um   281,071 um
cell area          3,386.1 um2  3,387.8 um2   5,054.7 um2  5,054.7 um2
utilization        55.5%        55.5%         57.1%        57.1%
synthesised cells  23,013       23,013        20,437       20,437
cells added        -            22            -            0
=================  ===========  ============  ===========  ===========

ROW's second closing round ended with the hold miss of run 27 and repaired
it in its new session, as in run 27b (``build/asd_row/close_report.txt``)::

     759 s  after routing (extracted afresh)               setup    10.7 ps (0 failing, tns 0.0) at ss, hold    -2.2 ps at ff (1 failing),     6.0 ps at ss
     817 s  after hold swaps (routed, as extracted)        setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss
     869 s  after hold swaps (extracted afresh)            setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss

ROW's 1.00 ns round added 22 cells and routed with no connectivity break.
FE's rounds ended with hold met (+5.7 ps and +5.5 ps at FF), so the step
did not run there.

SLVT share of the 1.00 ns revision (``checks/targets.py --only slvt`` on
each ECO database, as ``make eco-targets`` runs it, by hand while the top
was being built): ROW 102 of 24,746 cells (0.4%), FE 255 of 28,803 (0.9%).
The top's database was not there yet, and the check failed on it with
``FAIL  asd_top read  no readable database``.

Repeats
-------

``checks/compare_builds.py``: release run R's ROW against run 27b's, 24 of
24 files the same in both revisions (final database, DEF, netlist, GDS,
parasitics, LEF, Liberty views and latency tables). Run 27b was built at
c436d24 from release run O's ROW stages before the closing rounds, so two
builds of ROW's flow since c436d24, one of them clean, agree byte for byte.

FE against release run O's: 22 of 24 files the same; the final databases
of both revisions differ. The stage databases, by SHA-256, in release runs
O, P and R:

==========================  ===========================================
Stage                       Databases of release runs O, P and R
==========================  ===========================================
``2_1_floorplan`` to        the same in all three
``4_cts``
``5_1_groute``              three different databases
``5_route`` to ``final``    P and R the same, O different
==========================  ===========================================

What differs inside FE's global route databases was not traced. The DEF,
netlists, parasitics and views that the top and the hand-off read are the
same in all three.

The top
-------

Release run R's top took ``5_1_groute`` 3,330 s and ``5_2_droute``
5,046 s, with run 28a beside it at the lowest priority. Its synthesis gives
6,954 cells (release run N's top, before the register block's repair,
6,887). Its first closing round read, before its edits::

    before (extracted, as read)  setup 9.4 ps (0 failing, tns 0.0) at ss, hold 3.8 ps at ff (0 failing), 12.3 ps at ss
    skew: 6 delay cells swapped to SLVT in place, 13 registers left over the limit with no cell to swap; registers 314.2 to 619.5 ps at SS, mean 557.7 ps
    cells: 43 added, 0 removed, 6 swapped in place, 0 resized, 0 moved

and its detailed route met a pin without an access point
(``DRT-1231 at u_stats.count[130]/SE``) and routed that net again.

Run 28a's top, from the same inputs, gave the same figures line for line up
to that point. Its round's route ended with 23 violations after 3,379 s
(on M2 to M4: 12 shorts, 6 end-of-line keep-outs, 3 spacing, one
end-of-line and one cut spacing; 123,573 um of wire), and the round routed
its database again in a new session (``flow/eco_reroute.tcl``), which
ended with no violation::

    5820 s  router: 0 violations in new session 1, 0 reruns after DRT-1231
    5841 s  after routing (extracted afresh)  setup 9.8 ps (0 failing, tns 0.0) at ss, hold 10.0 ps at ff (0 failing), 27.0 ps at ss

The second closing round changed no cell. Release run R's round did the
same: the new session ended with no violation after 5,460 s of the round
(``5_4_close_1`` 5,507 s in all, ``5_4_close_2`` 83 s), with run 28a's
figures (setup +9.8 ps, hold +10.0 ps). The top's final stage, DEF,
netlist, GDS, parasitics, LEF, Liberty views and latency tables are the
same in release run R and run 28a (``checks/compare_builds.py``, 11 of the
12 files of the base revision; the final databases differ). Its wire,
123,572 um, lies 4.1% above the 118,712 um recorded from release run N,
beyond the record's 2%, so its figures were recorded again (section
Recorded figures).

The top's 1.00 ns round
-----------------------

Run 28a's 1.00 ns round of the top (``eco_1_route`` 2,739 s) and release
run R's gave the same lines up to the route::

      before (extracted, as read)                    setup   -14.2 ps (11 failing, tns -48.8) at ss, hold    10.0 ps at ff (0 failing),    27.0 ps at ss
      threshold swaps: 2 cells to SLVT, 2 tried, 1 endpoints left with no swap to make
      after threshold swaps (as read)                setup    -5.4 ps (1 failing, tns -5.4) at ss, hold     8.0 ps at ff (0 failing),    19.7 ps at ss
      after the edits (as read, new nets estimated)  setup     5.5 ps (0 failing, tns 0.0) at ss, hold     8.0 ps at ff (0 failing),    19.7 ps at ss
      cells: 0 added, 0 removed, 2 swapped in place, 1 resized, 0 moved
    2694 s  router: 0 violations, 0 reruns after DRT-1231
    2721 s  after routing (extracted afresh)               setup    -0.6 ps (1 failing, tns -0.6) at ss, hold     8.0 ps at ff (0 failing),    19.6 ps at ss

and sign-off's slack check (``--only ... --record`` on run 28a's 1.00 ns
database) failed on the same endpoint at -0.5 ps: from ``mr_ready`` (input
delay 400 ps after the reference register's clock) through an input buffer,
four SLVT gates and a 52-load SLVT buffer ``place212`` to an ``OAI21x1``
that drives the record queue's output gate enable
(``u_record_queue.u_output_gate.u_cell/ENA``, ``ICGx2``, LVT) on 7.0 fF
with a 102.3 ps delay. The round repairs setup to ``ECO_SETUP_MARGIN``,
5.0 ps at the top, and the repaired path lost 6.1 ps between the estimate
of its changed nets and the route (run 16's 1.00 ns round lost 3.5 ps on
FE's ``fl_tag[7]``). 6c77cb6 sets the top's margin to 10.0 ps, which
changes only the top's 1.00 ns round. Release run R's round at 6c77cb6::

      after threshold swaps (as read)                setup    -5.4 ps (1 failing, tns -5.4) at ss, hold     8.0 ps at ff (0 failing),    19.7 ps at ss
      after the edits (as read, new nets estimated)  setup    17.5 ps (0 failing, tns 0.0) at ss, hold     8.0 ps at ff (0 failing),    19.7 ps at ss
      cells: 0 added, 0 removed, 3 swapped in place, 2 resized, 0 moved
    3334 s  router: 0 violations, 0 reruns after DRT-1231
    3366 s  after routing (extracted afresh)               setup     8.5 ps (0 failing, tns 0.0) at ss, hold     8.0 ps at ff (0 failing),    19.7 ps at ss

The route of four changed nets took 3,334 s, as the router's pin access
and its search run over the whole top.

Recorded figures
----------------

626ad68 renews the top's rows of ``runs/signoff.csv`` in both revisions
from release run R's build (``signoff run signoff/asd_top.toml --only
size,placement,routing,power,slack,constrained,exceptions,levels --record``
and the same for ``asd_top_eco``): synthesised cells 6,949, cell area
1,492.0 um2, wire 123,572 um, setup +9.9 ps and +8.5 ps, hold +10.0 ps
and +8.5 ps, power 349.8 and 360.7 mW. The first two tries were not kept: without ``levels`` in
the list the top's power left out the partitions (1.40 mW, the top's own
cells), and with ``levels`` but an output folder outside
``build/signoff/full``, where the partitions' sign-off folders lie,
``levels`` failed ("no run of its own has judged this GDS") and the power
was the same. The kept records ran with ``--out`` under
``build/signoff/full``.

Sign-off
--------

Sign-off's verdicts in the third invocation (``make -j4 signoff`` at
626ad68, 2:24:19, status 2 for the project checks' misses)::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_fe_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS asd_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

ROW's and FE's figures are those of the table above (the second
invocation gave the same verdicts). The top's (``report.json``):

=================  ============  ============
Figure             top           top, 1.00 ns
=================  ============  ============
setup at SS        +9.9 ps       +8.5 ps
hold               +10.0 ps      +8.5 ps
power (macro)      349.8 mW      360.7 mW
static drop        1.04%         1.07%
wire               123,572 um    123,573 um
clock pin slew     24.7 ps       24.7 ps
DRC, router        0, 0          0, 0
=================  ============  ============

The record passed (19 of 19 items) at the top in both revisions against
626ad68's figures.

Project checks
--------------

``make signoff``'s project checks in the third invocation (``make
project-checks``, both revisions):

===================  ============================================================
Check                Result
===================  ============================================================
four-state           PASS, no unknown control output after reset
scan shift           PASS, 4, 8 and 28 of 28 chains at ROW, FE and the top
flat timing          PASS in both revisions, 0 of 11 items failed: setup +7.8 ps
                     at 1.04 ns and +3.5 ps at 1.00 ns at SS (func), hold
                     +5.0 ps at FF
clock tree           FAIL in both revisions, 5 of 43 items: ROW's register
                     skew 36.7 ps at SS, alone and in each ROW flat (at most
                     35); flat insertion 493.0 to 583.1 ps at SS, sink window
                     90.1 ps at SS and 65.9 ps at TT, FE's register skew
                     27.0 ps, SRAM lead 25.5 ps, register means 13.2 ps apart
clock slew           FAIL in both revisions, 16 of 24 items: FE 64.5 ps at SS
                     (2 pins) and 60.0 ps at TT (1 pin), the top 82.4, 76.0
                     and 73.8 ps at SS, TT and FF (6, 4 and 4 pins); ROW
                     52.3 ps at SS
targets              PASS, 0 of 10 items: SLVT ROW 0.3%, FE 0.7%, top 0.5%;
                     utilization ROW 55.5%, FE 57.1%; layers, outline,
                     channels (8.00 and 8.02 um)
ECO counts           PASS: ROW 22 added of 26,863 cells (0.08%), FE and top
                     none added or moved
eco-targets          PASS, 0 of 3 items: SLVT of the 1.00 ns revision ROW
                     0.4%, FE 0.9%, top 0.6%
===================  ============================================================

The misses are listed with their figures in ``signoff/pending``. FE's slow
net ``net5929`` runs 74.2 um from the tree stage's slew buffer
``clk_core_slew_86326`` (x = 272.9 um) to its two loads at x = 205.3 and
206.7 um. At the top, ``clkbuf_0_u_stats.g_counter[5].counter_clk`` at
y = 92.1 um, south of FE, drives two buffers at y = 123.4 and 123.7 um,
north of it, and two south of it, on 118.2 um of wire (read from
``build/asd_top/final.odb`` with odb). ROW's skew was not traced; ROW's
database is run 27b's, whose project checks were not run.

Hand-off, port paths and pictures
---------------------------------

``make handoff`` and ``make handoff-eco`` in the clone at 626ad68 wrote
both revisions' views into ``build/handoff``; ``checks/pin_order.py``
passes on both (849 signal pins, 323 north on M7, 257 east and 269 west on
M4). The hand-off SDC files name sign-off's reference registers: for
``clk_core`` ``mr_data[54]`` at 1.04 ns and ``u_record_queue.entry[55]``
at 1.00 ns, for ``clk_cfg`` ``held_wdata[15]``, the same pins as in the
effective SDC of the top's sign-off in each revision. The views' clock
tree path arcs for a rising edge, base revision:

======  ==========================  ==========================
Corner  ``clk_core`` min, max (ps)  ``clk_cfg`` min, max (ps)
======  ==========================  ==========================
SS      475.8, 581.0                276.0, 297.0
TT      361.2, 437.5                202.4, 216.5
FF      294.7, 353.4                159.5, 169.4
======  ==========================  ==========================

and the 1.00 ns revision's within 0.1 ps of them.

``make LEVEL=asd_top port-paths``: ``ig_desc_header[114]`` +237.4 ps,
``eg_desc_header[150]`` +229.0 ps and ``fl_flag`` +118.8 ps at SS;
``ig_desc_header[163]`` +53.8 ps, ``eg_desc_valid`` +54.2 ps and
``fl_tag[1]`` +72.0 ps at FF, with ``clk_pipe``'s latency at 595.0 and
329.0 ps.

Pictures of the base revision (``make LEVEL=asd_top final-picture`` and
``make LEVEL=asd_fe final-picture`` in the clone at 6c77cb6), reduced to
256 colours: ``runs/pictures/asd_top_route_28.png``,
``runs/pictures/asd_top_clock_28.png`` and the README's
``runs/pictures/asd_top_small.png``; FE's three crops
``runs/pictures/asd_fe_route_28_1.png`` to ``_3`` and
``runs/pictures/asd_fe_clock_28_1.png`` to ``_3``. ROW's picture of run 27b
(``runs/pictures/asd_row_route_27.png``) stands for release run R's, whose
ROW is run 27b's byte for byte; it was not drawn again.

What is open
------------

- The three misses of the project's checks above (``signoff/pending``).
- Release run R is not one ``make signoff`` from an empty build folder at
  one commit (section Release run R's invocations at the top of this
  record).
- The top's 1.00 ns round's route took 3,334 s for four changed nets.
