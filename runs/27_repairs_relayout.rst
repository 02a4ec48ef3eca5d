Run 27: three functional repairs, the 1.00 ns revision's SLVT share, the hand-off's reading order and a routed hold repair
==========================================================================================================================

Three faults in the RTL (FE, ROW and the top) and two in the flow's checks
and hand-off were repaired together, and the design was laid out from a
clean checkout (release run O). ROW's closing rounds ended with a hold miss
that they had not seen before routing; the flow's repair of it on the
routed database broke the next round's detailed route in its first form
(release run P) and was made again in a new session. The top was not laid
out again with the repairs in this run. This record gives each fault's
case, cause, repair and test, the hold miss, and the runs' figures.

Runs:

- the project's testbenches before and after each repair
  (``signoff run signoff/LEVEL.toml --only lock,design,bench`` and, for the
  ROW, ``make row-bench``), with mutants and coverage on each changed level;
- release run O: ``make -j3 signoff`` in a clean clone at e8e5f8a with an
  empty build folder, started at 15:02, stopped at 19:21 in the top's
  detailed route (section Release run O);
- run 27a: the routed hold swaps on release run O's ``5_4_close_2.odb``
  (``make explore``, a probe script in the session that reads the database
  and parasitics, then ``flow/eco_holdvt.tcl`` at c436d24);
- release run P: ``make -j3 signoff`` in a clean clone at 10db25c with an
  empty build folder, 16:27 to 18:00 (section Release run P);
- run 27b: ROW at c436d24 from its closing rounds on, in a build folder
  holding a copy of release run O's ROW (``make LEVEL=asd_row final
  abstract``, then the 1.00 ns revision as ``make signoff`` makes it), and
  ``signoff run --release`` on both revisions (section Run 27b);
- run 27c: ``signoff run --release`` on release run O's FE in both
  revisions, in a clean clone at 29fae52, whose recorded figures are release
  run O's.

FE: an event in flight at a secret apply
----------------------------------------

Case: a secret applied to row 0 under traffic while rules are enabled, with
every row holding the same counts of one host (rows 1 to 3 keep secret 0).
An ingress descriptor of the host presented a few cycles before the apply
returned ``fl_flag`` 1 and sent a record with ingress estimate 1 and egress
estimate 0, although no row ever counts the host's ingress up to its egress.

Cause: FE sampled ``row_warming`` with the descriptor at stage 1 and used
only that mask at stage 11. The top raises ``row_warming`` at the edge at
which it registers ``cfg_apply``, the ROW registers ``cfg_apply`` on entry
and sets the ages to 2 one edge later, so an event presented up to four
cycles before ``row_warming`` rises reads the cleared row at its macro read
while its own mask still shows the row as counting. Its egress minimum is
then 0.

Repair (95cd8b9): the stage 10 register of the event's mask takes the
carried mask OR the mask that the stage 1 register holds at that edge, which
is ``row_warming`` sampled at the event's stage 9. Every event presented from
eight cycles before ``row_warming`` rises leaves the row out, four cycles
more than the earliest event that can read the cleared row. Four OR2 gates
and no flop; stage 11 gains no level.

Test: bench run ``warming`` (twelfth run of the top's bench). Before::

    fail run/test=warming: BENCH FAIL
    MISMATCH cycle 6600: fl_flag 1, expected 0
    MISMATCH cycle 6601: mr_valid 1, expected 0

2 of the 6 applies of the first part flagged, and all 4 of the second.
After: bench 16 of 16 items, run ``warming`` 0 flags, BENCH PASS.

ROW: a secret apply that does not clear what in-flight events write back
------------------------------------------------------------------------

Case: an ``asd_row`` alone with secret 0, one ingress and one egress key of
host A in class 1 every cycle, and a same-secret apply pulsed on
``cfg_apply`` while the keys go on. The key presented 30 cycles after the
apply returned ``est_ig_count`` 431, where the keys presented since the
apply (31) and those of the 16 cycles before it (47 in all) bound it; with a
new secret, a host that the new secret puts in A's old bucket read A's count
from before the apply. At 256, 512 and 1,024 buckets alike.

Cause: ``asd_row_read`` registered ``word_expired`` only when it took no
bypass, and from the ages of the cycle before the read. A read at the edge
at which the ages are cleared still saw the old ages, and its W1 or W2 word
came from a read before the clear: its old count plus one was written back
after the clear and set the age to 0, and every later event to that bucket
forwarded it. The copy-B lookup of ingress events shares ``asd_row_read``
and had the same fault. A core reset drops every event in flight and had no
such fault.

Repair (0138ac0): ``asd_row_read`` takes the ages' clear and registers it
in one flop; a read at the clearing edge reads as expired whichever word it
takes, and so does a read at the next edge that takes the W2 word. Three
flops and about six gates for each ROW.

Test: the ROW's own testbench (``tb/asd_row_tb.sv``, an extra bench of the
ROW's sign-off configurations, and ``make row-bench`` at 256, 512 and 1,024
buckets). Before, at 512 buckets::

    MISMATCH key of cycle 408: est_ig_count 401, expected 1 to 17 (bucket 0, class 1)
    test apply done: ... 2363 mismatches / BENCH FAIL

After: every run at every size passes, e.g. ``key of cycle 438:
est_ig_count 33 (31 to 47)``. Mutants 30 of 30 and 20 of 20, coverage 100%
of lines and branches.

Top: a STATUS write held across a core reset
--------------------------------------------

Case: with the rules loaded and CORE_RESET cleared, a driver writes STATUS =
0x0000_0003 and ``rst_core_n`` falls for 4 clk_core cycles in the clk_core
cycle in which ``rp_req`` is first sampled. The held write acted 32 cycles
after the reset, cleared CORE_RESET, and STATUS read 0x0000_0000.

Cause: ``asd_regs`` decoded every write of a served request, with nothing
to tell a request raised before the reset from a new one.

Repair (05dd928): a flag set by the core reset and cleared once the
synchronised request is seen at 0 from the first sample after the reset on.
While it is set, the write strobes are not decoded and the access is
acknowledged with read data 0; a held read acts on the reset state. One
flop and six two-input gates. The interface description's Resets section
and its table of where requests meet give this outcome, and the bound on
its acknowledge (19789b9): 2.65 to 3.54 clk_cfg cycles after edge R + 32 in
the bench's 17 held transfers.

Test: the ``core_reset`` and ``resets`` runs. Before::

    MISMATCH cycle 12522: read of 0000 gives 00000000, expected 00000001

After: every run passes.

The 1.00 ns revision's SLVT share
---------------------------------

``make signoff`` measured the SLVT share of the base revision only, while
the ECO rounds swap cells to SLVT in place. Since 25c678c ``eco-targets``
runs ``checks/targets.py --only slvt`` on each level's ECO database in
``eco-checks`` and ``project-checks``.

The hand-off's reading order
----------------------------

The constraints choose the register nearest the mean clock arrival, from
which every port budget counts, when they are read. ``flow/handoff.tcl``,
``flow/report.tcl`` and ``flow/abstract.tcl`` read them before the
parasitics, so the hand-off SDC froze a reference chosen on arrivals without
wires. Since 93f4a0d all three read the parasitics first, as the ECO rounds
and ``flow/port_paths.tcl`` do. The abstract stage's timing views feed the
top's build, so release run O's top differs from release run N's there too.

ROW's second closing round: a hold miss made by routing
-------------------------------------------------------

Release run O's ROW closing rounds (``build/asd_row/close_report.txt``)::

    round 2
      64 s  hold: 35 cells swapped to RVT in place, 35 tried, 0 endpoints left with no swap to make
      68 s  clockslew: 4 drivers of tree nets over 50 ps at SS upsized
      76 s  after the edits (as read, new nets estimated)  setup     5.6 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.4 ps at ss
      79 s  cells: 0 added, 0 removed, 79 swapped in place, 4 resized, 4 moved
     667 s  router: 0 violations, 0 reruns after DRT-1231
     728 s  after routing (extracted afresh)               setup    10.7 ps (0 failing, tns 0.0) at ss, hold    -2.2 ps at ff (1 failing),     6.0 ps at ss

The round wrote that database, and the finish stage took it as ROW's final
layout. The one path (``report_checks -path_delay min -corner ff`` on
``5_4_close_1.odb`` and ``5_4_close_2.odb`` with their parasitics) is the
scan shift path from ``eg_w2_word[46]`` to the scan input of
``eg_w2_word[41]``, two registers of the egress W2 word behind one clock
gate:

=================================================  ==========  ==========
Figure at FF                                       round 1     round 2
=================================================  ==========  ==========
``clkbuf_0_u_eg_update.u_w2_gate.gated_clk``       BUFx12 L    BUFx24 SL
its net's load                                     26.8 fF     14.8 fF
delay of the launch branch's first delay buffer    34.3 ps     15.4 ps
launch clock at ``eg_w2_word[46]/CLK``             179.6 ps    161.5 ps
capture clock at ``eg_w2_word[41]/CLK``            201.3 ps    199.0 ps
hold slack                                         +13.1 ps    -2.2 ps
=================================================  ==========  ==========

The round's slew repair upsized the gate's buffer and moved it towards its
loads after the round's hold swaps had run. The round's estimate of the
moved net kept every endpoint at +5.0 ps or better; routed, the net came
out at about half its old load, and the branch that launches the path sped
up 18 ps while the capture branch, behind another leaf buffer, sped up 2 ps.

Repair (10db25c, made again in c436d24): a round whose repairs include
``holdvt`` runs its hold swaps once more on the extracted parasitics when
it ends with hold below 0 at FF or SS. The swaps keep every pin and wire.
Since c436d24 they run in a new session (``flow/eco_holdvt.tcl``) on the
database as written before the round's extraction (section Release run P).
Run 27a, on release run O's ``5_4_close_2.odb``, with that session::

     96 s  hold: 6 cells swapped to RVT in place, 6 tried, 0 endpoints left with no swap to make
    107 s  after hold swaps (routed, as extracted)        setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss
    173 s  after hold swaps (extracted afresh)            setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss

The launching register became ``SDFHx1_ASAP7_75t_R`` and the path reads
+5.2 ps (probe script, as extracted). FE's rounds and its ECO round ended
with hold met in release run O (+3.2, +5.7 and +5.5 ps at FF), so the step
does not run there.

Release run O
-------------

``make -j3 signoff`` in a clean clone at e8e5f8a with an empty build
folder, started at 15:02. Sign-off's verdicts (``signoff run --release``)::

    SIGNOFF FAIL asd_fe (not signed off): 26 passed; failed: record; ...
    SIGNOFF FAIL asd_fe_eco (not signed off): 27 passed; failed: record; ...
    SIGNOFF FAIL asd_row (not signed off): 26 passed; failed: slack, record; ...
    SIGNOFF PASS asd_row_eco: 29 passed; ...

with the failing items::

    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 7.3679, recorded as 7.716 (within 0.154)                     (asd_fe)
            fail power_mw: 7.6615, recorded as 8.0237 (within 0.16)                     (asd_fe_eco)
            fail wire_length_um: 1.9645e+05, recorded as 1.9255e+05 (within 3.85e+03)  (asd_row)
    FAIL  slack        34 of 36 items passed, 346 s                                     (asd_row)
            fail hold/func/FF: -0.002234 ns (at least 0), eg_w2_word[46]$_DFF_P_/QN to eg_w2_word[41]$_DFF_P_/SI; 1 of 7531 endpoints miss, by 0.002234 ns in all
            fail hold/shift/FF: -0.002234 ns (at least 0), eg_w2_word[46]$_DFF_P_/QN to eg_w2_word[41]$_DFF_P_/SI; 1 of 7531 endpoints miss, by 0.002234 ns in all

The hold miss is the one of section ROW's second closing round. The record
compares a run's main figures with ``runs/signoff.csv``, which held release
run N's layout; the repairs moved FE's power by 4.5% and ROW's wire by 2.0%.
Sign-off's figures:

=================  ===========  ============  ===========  ===========
Figure             ROW          ROW, 1.00 ns  FE           FE, 1.00 ns
=================  ===========  ============  ===========  ===========
setup at SS        +10.7 ps     +1.6 ps       +10.3 ps     +6.0 ps
hold               -2.2 ps      +5.0 ps       +5.8 ps      +5.5 ps
power              85.26 mW     87.89 mW      7.37 mW      7.66 mW
wire               196,450 um   196,530 um    281,070 um   281,070 um
cell area          3,386.1 um2  3,388.2 um2   5,054.7 um2  5,054.7 um2
synthesised cells  23,013       23,013        20,437       20,437
=================  ===========  ============  ===========  ===========

Every other check of the four passed, DRC, LVS, gate-level simulation,
equivalence, mutants and coverage among them. The SLVT share of the 1.00 ns
revision (``checks/targets.py --only slvt`` on each ECO database, as
``make eco-targets`` runs it): ROW 102 of 24,752 cells (0.4%), FE 255 of
28,803 (0.9%); the base FE 215 (0.7%). The check failed on the top, whose
database was not there yet, as a check that cannot read its input must.
Its failing case, run by hand on release run O's ECO ROW with the case's
own commands: ``edit_layout.py --slvt 30`` swapped 7,395 of 24,649 LVT and
RVT cells, and the check printed ``FAIL  asd_row SLVT  7497 of 24752
cells, 30.3% (under 28%)`` with status 1.

Release run O's top took 4,733 s in its global route while release run P
ran beside it at a higher priority (16:27 to 18:00), and it was stopped at
19:21 in its detailed route, to give the machine to run 27b; it was built on
ROW's views with the hold miss and could not have been released.

FE's and ROW's recorded figures were renewed from release run O's builds in
29fae52 and b76c113 (``signoff run signoff/asd_fe.toml --only
size,placement,routing,power,slack,constrained,exceptions --record``, and
the same for the other three configurations).

Release run P
-------------

``make -j3 signoff`` in a clean clone at 10db25c with an empty build folder,
16:27 to 18:00, status 2. ROW's second closing round ended as in release
run O and then made the new swaps::

     875 s  after routing (extracted afresh)               setup    10.7 ps (0 failing, tns 0.0) at ss, hold    -2.2 ps at ff (1 failing),     6.0 ps at ss
     886 s  hold: 6 cells swapped to RVT in place, 6 tried, 0 endpoints left with no swap to make
     894 s  after hold swaps (routed, as extracted)        setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss

ROW's 1.00 ns ECO round on that final database then failed in its
detailed route (``build/asd_row/logs/eco_1_route.log``)::

    Error: checkConnectivity break, net _00000_
    ...
    Error: checkConnectivity break, net key_ig_host[127]
    Segmentation fault

1,931 such lines, on nets that the round had not changed; release run O's
ECO round had routed the database that the closing round wrote before its
extraction with none. 10db25c had made the swaps in the session that had
just run ``extract_parasitics`` and written the database from there. Since
c436d24 the swaps run in a new session (``flow/eco_holdvt.tcl``) on the
database as written before the extraction, timed on the round's extracted
parasitics, and the database is extracted afresh after them. On release
run O's ``5_4_close_2.odb`` that session swapped the same 6 cells and read
hold +5.0 ps at FF as extracted and again extracted afresh, setup +10.7 ps.

FE and FE's 1.00 ns revision failed sign-off in release run P on the record
alone, as in release run O, and the top did not start, since it waits for
ROW's 1.00 ns revision. Release runs O and P against each other
(``checks/compare_builds.py``): FE's DEF, netlists, GDS, parasitics, LEF,
Liberty views and latency tables are the same in both revisions (22 of 24
files), and FE's final databases differ, as do the databases of both its
closing rounds; what differs inside them was not traced.

Run 27b
-------

ROW at c436d24 from its closing rounds on, in a build folder holding a copy
of release run O's ROW: the stamps found every stage before ``5_4_close``
unchanged, and ``make LEVEL=asd_row final abstract`` and the 1.00 ns
revision ran as ``make signoff`` runs them, four threads (eight for
routing), 19:20 to 20:20. The second closing round::

     923 s  after routing (extracted afresh)               setup    10.7 ps (0 failing, tns 0.0) at ss, hold    -2.2 ps at ff (1 failing),     6.0 ps at ss
     975 s  hold: 6 cells swapped to RVT in place, 6 tried, 0 endpoints left with no swap to make
     981 s  after hold swaps (routed, as extracted)        setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss
    1030 s  after hold swaps (extracted afresh)            setup    10.7 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     6.0 ps at ss

and the 1.00 ns round, whose detailed route reported no connectivity
break::

      82 s  cells: 22 added, 0 removed, 27 swapped in place, 0 resized, 0 moved
     926 s  after routing (extracted afresh)               setup     1.6 ps (0 failing, tns 0.0) at ss, hold     5.0 ps at ff (0 failing),     7.2 ps at ss

Against release run P's ROW (``checks/compare_builds.py``): the netlist,
parasitics and Liberty views of the base are the same, and its database,
DEF and GDS differ, which fits a database written after the extraction in
release run P. ECO changes (``checks/eco_count.py``): 22 of 26,863 cells
added, none moved (0.08%). SLVT of the 1.00 ns revision: 102 of 24,746
cells (0.4%).

Sign-off (``signoff run --release`` in a clean clone at b76c113, whose
recorded ROW figures are release run O's)::

    SIGNOFF PASS asd_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS asd_row_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup at SS +10.7 ps and +1.6 ps, hold +5.0 ps in both revisions, power
85.26 and 87.89 mW, 196,450 um of wire.

ROW's recorded figures were then renewed from run 27b's build (same
``--only`` list, ``--record``).

Pictures: ``runs/pictures/asd_row_route_27.png`` and
``asd_row_clock_27.png``, run 27b's routed ROW without its supply grid
(``make LEVEL=asd_row final-picture``).
