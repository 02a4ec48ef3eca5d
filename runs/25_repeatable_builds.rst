Run 25: builds that repeat at their fixed thread counts
=======================================================

A clean build at 1ba1398 (release 1.4's design and flow) gave FE exactly as
release run L did, but not ROW, and the top followed ROW's views: ROW's
setup at SS read +23.7 ps against +16.5 ps, the top's +15.3 ps against
+5.8 ps. This run looks for the steps that do not repeat, changes them, and
shows two builds of one commit alike.

Runs:

- run 25a: ROW's tree stage (``flow/cts.tcl`` at 1ba1398) twice from
  release run L's placed ROW (``3_place.odb``), four threads, in a scratch
  clone with a copy of release run L's build folder, the two databases
  compared by SHA-256;
- run 25b: the same stage split into its steps, written out after each
  (a scratch script, not kept), twice, to find the first step whose
  output differs;
- run 25c: the tree stage with both changes below, twice from the same
  placed database;
- run 25d: ROW's detailed placement (``flow/detail_place.tcl``, which ends
  with an ``optimize_mirroring`` of its own) twice from release run L's
  global placement;
- run 25e: FE's detailed route (``flow/route_detail.tcl``) twice from
  release run L's global route, eight threads, one run after the other;
- run 25f: ``optimize_mirroring`` alone on one database, seven times, each
  after a Tcl allocation of a different size to move the heap;
- the two builds of d5cc21b's flow in runs 24 and release run M, compared
  file by file with ``checks/compare_builds.py`` (section below).

Run 25a: ROW's tree stage twice
-------------------------------

==========================  ==================  ===========
Database                    SHA-256, first 16   Time
==========================  ==================  ===========
release run L, ``4_cts``    dc026912d1253f0e    -
run 25a, first              57e2f5520b15c599    335 s
run 25a, second             d5277efa2067771f    333 s
==========================  ==================  ===========

Two causes, read from the databases and the step outputs of run 25b:

- The tree stage's slew repair (``repair_tree_slew`` in
  ``flow/clock.tcl``) collects the nets to look at again in its next pass
  and sorted them as database handles, which sort in memory order. In one
  of the four runs of 25a and 25b the SRAM branch's slew buffers
  ``clk_core_sram_slew_2`` to ``_5`` and their nets ``net4309`` to
  ``net4314`` came out with their names swapped; the cells stood where
  they stood in the other runs. Since 67ac105 the pass
  sorts its nets by name.
- The stage's last ``optimize_mirroring``: release run L's database has
  ``clk_core_gate_delay_42_44170`` in R0 where all four runs of 25a and
  25b have it in MY, from the same placed database::

      release run L   [INFO DPL-0020] Mirrored 9973 instances
      runs 25a, 25b   [INFO DPL-0020] Mirrored 9974 instances

  The pass had done the same to one cell of FE between release runs A and
  B (run 16) and to one cell of ROW between release runs E and G (run 22).
  Run 25f did not bring it out in isolation: seven runs of the pass alone
  on one database gave one result (730514f1cbab895a). The cause inside the
  pass was not traced; the way it orders its nets and ties is the first
  place to read.

What the pass gains, on ROW's tree stage from release run L's placed
database (the placement estimate after the stage, run 25b):

=========================  ===================  ===================
Figure                     Without the pass     With the pass
=========================  ===================  ===================
half-perimeter wire        156,123.3 um         153,662.5 um (-1.6%)
worst setup slack at SS    +4.32 ps             +4.96 ps
worst hold slack at FF     +5.04 ps             +4.02 ps
=========================  ===================  ===================

The gain is small next to the spread between builds that it caused (ROW's
setup moved by 7.2 ps between release run L and the build at 1ba1398), so
since d5cc21b the tree stage of every level leaves it out
(``CTS_MIRRORING`` 0 in ``flow/config/common.mk``; 67ac105 had left it
out of ROW's alone).

Runs 25c to 25e: steps that repeat
----------------------------------

=======================================  =====================================  =============
Step, from release run L's input          Both runs, SHA-256, first 16           Times
=======================================  =====================================  =============
ROW tree stage, both changes (25c)        014f1a9a9a9611af                       280, 286 s
ROW detailed placement (25d)              cdd5c4619585208d, release run L's      1, 1 s
FE detailed route, eight threads (25e)    d775330e5f470037, release run L's      1,144, 1,065 s
=======================================  =====================================  =============

FE's detailed route had differed between release runs A and B (run 16);
at release run L's flow it repeated, and the build at 1ba1398 gave FE's
final database as release run L did, so it is left as it is. The
detailed placement's own ``optimize_mirroring`` repeated in 25d and is
kept.

Checks of this run
------------------

``checks/compare_builds.py`` compares the SHA-256 of a level's final
database, DEF, netlist, GDS, SPEF, LEF, Liberty views and latency tables in
both revisions between two build folders, and fails on a file that differs
or is missing. ``checks/compare_lef_pins.py`` compares a macro's outline and
every pin between two LEF files. ``sh tests/cases/checks/run.sh`` on run
24's build: ``compare_builds_netlist`` (a line added to ROW's netlist),
``compare_builds_no_lef`` (ROW's 1.00 ns LEF taken away) and
``lef_pins_moved`` (one of ROW's pins moved 0.048 um) failed as expected,
with 8 older cases; the two pin order cases could not run, since that
build folder had no hand-off LEF.

What went unchecked
-------------------

- The stages after the tree stage (global route, fill, the closing
  rounds, the finish stage, the views and the ECO revision) were not run
  twice on their own; the two whole builds below cover them at d5cc21b's
  flow only.
- Repeats at another thread count or on another machine were not tried.
