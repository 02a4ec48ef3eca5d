Run 28: release run R, the repairs of run 27 laid out from a clean checkout
===========================================================================

Release run R is ``make -j3 signoff`` in a clean clone at 49ae2b0 with an
empty build folder, started at 21:21: the design with run 27's three
functional repairs, the routed hold repair of c436d24, the SLVT check of
the 1.00 ns revision and the hand-off's reading order. This record gives
what it had done when the working session ended (section Where the run
stood), and a probe of the top (run 28a).

Runs:

- release run R, four threads (eight for routing), three make jobs;
- run 28a: the top alone (``make LEVEL=asd_top final abstract eco``) at
  49ae2b0 in a clone whose build folder held copies of run 27b's ROW and
  release run O's FE, started at 21:21 at the lowest CPU priority beside
  release run R, to read the top's closing rounds ahead of it;
- ``checks/compare_builds.py`` between release run R and runs 27b and O;
- ``checks/targets.py --only slvt`` on release run R's ECO databases.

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

The second closing round changed no cell. Run 28a then wrote the top's
final stage and its views and started the top's 1.00 ns round.
``signoff run signoff/asd_top.toml --release`` on run 28a's top (with
release run R's ROW and FE sign-off folders beside it) had passed 24 checks,
slack (36 of 36 items), clocks, power, IR drop, gate-level simulation and
LVS among them, when it was stopped; DRC, mutants and the record had not
ended. The top's wire after the first round's route, 123,573 um, lies 4.1%
above the 118,712 um recorded from release run N, beyond the record's 2%,
so the top's record is expected to fail until its figures are recorded
from a new build; that was not run.

Where the run stood
-------------------

Release run R was stopped in the top's first closing round, in the new
routing session that the round's route had called for (23 violations after
2,975 s, as in run 28a); run 28a was stopped in the top's 1.00 ns round.
Neither top has a sign-off that ended, so the top's sign-off in either
revision, the project's checks, ``make handoff handoff-eco``, ``make
LEVEL=asd_top port-paths`` and the top's pictures and recorded figures are
left. The build folder of release run R lies outside the repository; where
it is kept, the same ``make -j3 signoff`` in the same clone goes on from the
top's last finished stage, since each stage runs again only when its
inputs' content changes. The top's recorded figures then need renewing from
that build (``signoff run signoff/asd_top.toml --only
size,placement,routing,power,slack,constrained,exceptions --record``) before
its sign-off can pass the record.
