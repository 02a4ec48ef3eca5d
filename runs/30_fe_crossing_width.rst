Run 30: the statistics trees across FE, and a count left by a core reset
========================================================================

A clean-checkout ``make signoff`` of d6d65fc, made outside this project's
build records, read one clock pin of the top over the SDC's 60 ps limit on
clock paths in both revisions (``clk_core_slew_61353/A``, 65.64 ps at SS),
and a one-line fault of the ROW's hash, the reset value of
``index_valid`` set to 1, passed every test in CI. This run traces the
first, changes the top's first closing round at its cause, and adds the
tests that the second was missing.

Runs:

- release run U: ``make -j4 signoff`` in a clean clone at d6d65fc with an
  empty build folder, four threads (eight for routing), started at 02:11;
  the top's sign-off had not ended when this record was written;
- run 30a: the top's tree stage alone (``make LEVEL=asd_top explore
  SCRIPT=flow/cts.tcl``) on release run U's placed top, with the tree
  builder's buffers that stand on FE moved to the side of their pins
  before they are legalised, read with ``runs/30_sides.tcl``; not kept;
- run 30b: a global route alone on release run U's tree stage (the global
  route stage's commands up to its first ``global_route``, and
  ``estimate_parasitics -global_routing``), its guides read net by net;
- run 30c: the top's first closing round alone with ``clockwide`` (``make
  LEVEL=asd_top explore SCRIPT=flow/eco.tcl`` with the round's settings) on
  release run U's ``5_3_fill``, beside release run U's own first round;
- run 30d: ``clockwide`` alone on release run U's ROW (``5_3_fill``), at
  50 ps, to try the rule in a dense level;
- run 30e: the top's tree stage alone at 10bd4e0, which
  twins the clock gates whose registers lie on both sides of FE, on release
  run U's placed top, and a global route alone on it as in run 30b.

The slow pin
------------

Release run U repeats release run S's top: on ``5_3_fill`` at SS,
``runs/29_top_slew.tcl`` reads the same four root nets of the statistics
counters over 60 ps (73.1, 69.8, 64.0 and 61.6 ps), and the reported pin,
``clk_core_slew_61353/A``, is the input of the buffer that the tree stage
puts north of FE for the loads there of
``clknet_0_u_stats.g_counter[11].counter_clk``::

    clk_core_slew_61353 BUFx12_ASAP7_75t_L at (180.36, 124.74) um, A on clknet_0_u_stats.g_counter\[11\].counter_clk

On the placed top (``3_place``), nine of the 13 statistics counters have
their registers on both sides of FE, which spans y = 94.1 to 122.8 um::

    u_stats.g_counter\[11\].counter_clk driver u_stats.g_counter\[11\].u_counter_gate.u_cell/GCLK N(183.3,141.1) loads 32 N 17 S 15
    u_stats.g_counter\[12\].counter_clk driver u_stats.g_counter\[12\].u_counter_gate.u_cell/GCLK N(168.7,137.6) loads 32 N 32 S 0

so each of their trees crosses FE. For ``g_counter[11]`` the tree builder
placed the root buffer 12 um south of FE, at (178.8, 81.9) um, with two
of its loads south and two north, and the tree stage's rule for nets
across a block gave the two north loads ``clk_core_slew_61353``. The
placed estimate, by which the tree stage judges its nets, read that net at
29.3 ps at SS.

The project's clock slew check on release run U's layouts reads the pin
as the report does, the top alone and flat, in both modes, and ROW and FE
alone under the limit::

    FAIL  asd_top SS func slew      worst 65.6 ps (at most 60) at clk_core_slew_61353/A (buffer); 1 of 3535 pins over (buffer 1)
    FAIL  asd_top TT func slew      worst 63.5 ps (at most 60) at clk_core_slew_61353/A (buffer); 1 of 3535 pins over (buffer 1)
    FAIL  asd_top FF func slew      worst 63.0 ps (at most 60) at clk_core_slew_61353/A (buffer); 1 of 3535 pins over (buffer 1)
    FAIL  flat SS func slew         worst 65.6 ps (at most 60) at clk_core_slew_61353/A (buffer); 1 of 39037 pins over (buffer 1)
    PASS  asd_row SS func slew      worst 51.5 ps (at most 60) at clk_core_sram_leaf_5/Y (buffer); 0 of 5788 pins over
    PASS  asd_fe SS func slew       worst 51.2 ps (at most 60) at clkbuf_4_8_0_u_eg_classifier.u_host.gated_clock/A (buffer); 0 of 12360 pins over

``signoff``'s own electrical check passed on the same layouts (13 of 13
items for ``asd_top`` and for ``asd_top_eco``). Its clock tree check
misses two items flat, in both revisions, which this run did not trace::

    FAIL  flat SS u_row0 SRAM lead        24.5 ps before the registers' mean (25 to 30)
    FAIL  flat SS u_row2 SRAM lead        24.3 ps before the registers' mean (25 to 30)
    FAIL  flat SS partition skew          register means 527.1 to 542.2 ps, 15.1 ps apart with the top's own (at most 15)

Flat timing (setup +4.8 ps at SS, hold +4.9 ps at FF), flat insertion
(498.3 to 569.4 ps at SS), the sink window (71.2 ps), ROW's and FE's
register skew (23.7 and 25.9 ps), scan shift through all 28 chains and the
targets passed.

Where the wire runs (run 30b)
-----------------------------

A global route alone on release run U's tree stage reads the net at
93.2 ps at SS on its own estimate. Its guides run from the root buffer
east on M4 along y = 87.5 um into the channel between FE and ROW3, up M7
across FE at x = 220 um, and back west on M6 and M4 along FE's north edge
to the buffer at x = 180 um::

    M4 184.68 87.21 215.46 87.78
    M7 220.02 91.77 220.59 123.12
    M6 198.93 122.55 220.59 123.12
    M4 180.12 123.69 199.50 124.26

about 140 um of wire in all, 80 um of it the detour. The same route with
no rip-up passes (``-congestion_iterations 0``) takes the net straight
across FE at x = 186 um, on M5, which FE blocks. Before the rip-up passes
the route wants far more vertical tracks across FE in the logic column
than M7 gives it there (overflow summed over 20 by 10 um boxes, x = 160
to 180 um)::

    y =  90 to 100 um   2,851
    y = 100 to 110 um   4,437
    y = 110 to 120 um   4,698
    y = 120 to 130 um   1,028

and the finished route spreads the crossings along FE, 6 to 15 nets in
each 5 um of M7 from x = 125 to 225 um. The routed net reads 73.1 ps at
SS on the flow's parasitics. In release run U's first closing round the
root buffer's threshold swap and its upsizing to ``BUFx24_ASAP7_75t_SL``
take it to 70.4 and then 65.6 ps, as read before the round routes again,
and routed again and extracted afresh it reads 65.6 ps
(``runs/30_sides.tcl`` on ``5_4_close_1``), the figure that the report
gives at sign-off (65.64 ps). A larger driver does not mend an edge that
this wire sets. Picture: ``runs/pictures/asd_top_clock_30_crossing.png``
(``runs/30_crossing_picture.tcl`` on release run U's ``5_3_fill``), the
net bright, FE across the middle, the logic column above and below it.

Tries
-----

Run 30a moved the 26 tree buffers that the tree builder stands on FE to
the side of their pins, the leaves first, before they are legalised. It
changed none of the 17 nets with pins on both sides of FE: the root
buffers of the split counters were not on FE, and the legaliser had put
the others where the move did. Not kept (``runs/30_tries.patch``).

Run 30c added ``clockwide`` to the top's first closing round: a tree net
still over 50 ps at SS after the swaps and sizes takes a rule of twice the
width and spacing on the clock layers (M4 to M7) and routes again. It
widened six nets::

    clockwide: 6 tree nets over 50 ps at SS given twice the width and spacing, clknet_0_u_stats.g_counter\[11\].counter_clk, clknet_0_u_stats.g_counter\[0\].counter_clk, clknet_2_3_0_u_stats.g_counter\[1\].counter_clk, clknet_0_u_stats.g_counter\[2\].counter_clk, delaynet_5_clk_core, clknet_0_u_stats.g_counter\[10\].counter_clk

Its detailed route, which the round without the rule ended at 241, 82,
71 and 0 violations after its passes, stood at 1,383, 436 and 317 after
three passes, at about 12 minutes a pass, and was stopped there, so no
slew was read. Not kept (``runs/30_tries.patch``).

Run 30d gave three of ROW's tree nets the rule on M4 to M6 in ROW's
routed database (``clknet_0_u_eg_hash.pair_clock`` at 62.6 ps,
``clknet_0_u_eg_update.u_w2_gate.gated_clk`` at 59.0 ps and ``net4219`` at
56.6 ps): its detailed route went from 895 violations after the first pass
to 32 after the twelfth, stayed at 32 for five more passes, and was
stopped. The rule is no remedy inside a dense level.

Twin clock gates (run 30e)
--------------------------

Since the split counters are what crosses, the tree stage now gives each
clock gate whose registers lie on both sides of FE a twin across FE, with
the gate's own clock, enable and scan enable, at the centre of the
registers there, before the tree builder runs (``split_gates_by_side`` in
``flow/clock.tcl``, at the top only, where ``CTS_SLEW_BLOCKS`` names FE)::

    clock: 9 clock gates twinned across blocks
    clock:   u_stats.g_counter\[11\].u_counter_gate.u_cell twinned for 15 of 32 registers

Only the ungated tree and the enables cross FE then. On release run U's
placement:

==========================================  ================  ================
Item                                        release run U     run 30e
==========================================  ================  ================
tree nets with pins on both sides of FE     17 of 647         8 of 671
statistics counters' nets among them        10                0
registers after balancing, at SS            325.6 to 343.7    335.0 to 351.8
built tree nets over 45 ps, placed          4                 5
setup, hold after the tree stage's repair   +10.0, +4.4 ps    +6.7, +5.3 ps
tree nets over 45 ps at SS, global route    10                7
slowest but the partitions' trunks          93.2 ps           64.1 ps
==========================================  ================  ================

The nets over 45 ps at global route in run 30e are the partitions'
registers branch (52.7 ps), stem (57.8 ps) and trunks (56.8 to 61.9 ps),
which release 1.5 met at sign-off with the same estimates, and
``clknet_2_0_0_clk_core_regs`` (64.1 ps), an ungated net that the router
now leads round through x = 127 um::

    G M4 127.11 93.48 170.43 94.05
    G M7 127.11 94.05 127.68 124.26
    G M6 127.11 123.69 169.29 124.26

so a net across FE can still route slow, if less often. The partition
branches' target stays at 569.4 ps. Equivalence of the twinned gates
(sign-off counts a cloned gate as an enable) has not been run.

The count left by a core reset
------------------------------

With ``index_valid`` reset to 1 in ``asd_row_hash``, the hash's valid bit
is 1 through a core reset and in the first cycle after it, and each ROW
counts one event that no key made, in bucket 0 (every host hashes to 0
under the secret 0 that a core reset leaves) with the class and epoch that
the hash's data registers took through their forced-open gates. All twelve
top-level runs and the five ROW testbench runs passed with it: the ROW
testbench lets an estimate after a reset count the keys of the 16 cycles
before it, where keys of that bucket and class always stood, and every
top-level case loads its rules and thresholds after the first epoch step,
by which the stray count has halved to 0.

Two tests now see it:

- the ROW testbench's ``core_reset`` run has a fifth round, in which the
  keys of class 2 stop more than 16 cycles before a 4-cycle core reset and
  start again with the first key that the ROW takes after it, so every
  estimate after the reset has an exact bound;
- the top-level case ``resets`` ends with a core reset, three writes that
  clear ``STATUS.CORE_RESET``, make threshold 0 flag every event and enable
  a rule of class 0 for ingress, and four ingress events from one host,
  all within epoch 0; at the top the stray event carries class 0, since
  FE's key registers load it through the reset (seen in a simulation that
  printed each ROW's hash outputs around each reset).

With the fault, on copies of the RTL (Verilator, as ``signoff`` builds the
testbench)::

    MISMATCH key of cycle 2353: est_ig_count 2, expected 1 to 1 (bucket 0, class 2)
    MISMATCH key of cycle 2353: est_eg_count 1, expected 0 to 0 (bucket 0, class 2)
    test core_reset done: 2441 cycles, 1687 keys checked after a clear, 0 near an apply, 56 at a reset, 112 mismatches
    BENCH FAIL

    MISMATCH cycle 27742: record 0 is 00000000000000000000ffff69248f67170000080012, expected 00000000000000000000ffff69248f67170000040002
    4 mismatches
    BENCH FAIL

The mutant's records carry ingress counts 2 to 5 and egress 1 where the
model expects 1 to 4 and 0. On the unchanged RTL every top-level run and
every ROW testbench run at 256, 512 and 1,024 buckets prints ``BENCH
PASS``; the other eleven top-level runs pass with the fault too. The
``resets`` run grows from 27,167 to 27,780 cycles and the ROW
``core_reset`` run from 1,956 to 2,441; the twelve top-level runs took 14
to 16 s together, under load. CI at 08d6466 passed (``ci: all checks
passed``), with mutants at 93.3% and 100% on the top, 100% and 100% on
ROW and 100% and 85% on FE, as before.

What is open
------------

- Release run U's top sign-off had not ended when this record was
  written. Its ROW and FE gave ``SIGNOFF PASS`` in both revisions with
  release run S's figures.
- The flat SRAM lead (24.3 to 24.5 ps) and the skew between partitions
  (15.1 ps) miss on release run U and were not traced; release 1.5 met
  both (25.5 ps, 13.2 ps).
- The twinned gates are not laid out: the reported miss (65.64 ps at SS)
  stays in the README's Known issues until a layout of one commit passes.
- The remaining tree nets across FE are routed at the router's choice of
  M7 track, and one of them already runs round through x = 127 um at
  global route. Holding each counter's registers on one side of FE, or
  giving the crossing nets M7 tracks of their own, was not tried.
- The report's two further electrical items of each revision were not
  given, and are not known here.
- ``runs/30_sides.tcl`` and ``runs/29_top_slew.tcl`` read the flow's
  parasitics, not sign-off's; on ``g_counter[11]`` both read 65.6 ps.
