Bench: core reset during a register read
========================================

Run: ``signoff run signoff/asd_top.toml --only lock,design,bench`` at commit
60dee8a.

Nine of the eleven bench runs passed. ``core_reset`` and ``resets`` failed on a
read that a core reset met after the access had already acted::

    fail run/test=core_reset: BENCH FAIL, after: MISMATCH cycle 3830: read of 0010 gives 0000017a, expected 00000000
    figures: bench_ingress_per_cycle=1 bench_egress_per_cycle=1 bench_flag_latency_cycles=13

The reset sweep showed the same when ``rst_core_n`` fell 1.1 to 2.8 clk_cfg
cycles after ``rp_req`` was sampled. In that window the core side has already
read the register and raised its acknowledge. A reset of 4 clk_core cycles is
shorter than one clk_cfg cycle, so the acknowledge still reaches the clk_cfg
side and carries the value from before the reset.

The register port cannot undo an access that has acted, and the clk_cfg side
cannot see a core reset that short without another crossing. The interface
description therefore now gives two outcomes for a transfer met by a core
reset: it completes with the access that acted before the reset, or it is held
until 32 clk_core cycles after the release and acts on the reset state.
Software tells a core reset from ``STATUS.CORE_RESET`` in either case. The
bench was changed to accept exactly these two outcomes and nothing else.

=============================  ==========  ============
Figure                         Before      After
=============================  ==========  ============
bench runs passing             9 of 11     11 of 11
mismatches in ``resets``       7           0
=============================  ==========  ============

After: commit 38cd7b8, ``signoff run ... --only lock,design,bench``, 11 of 11
runs print BENCH PASS. Not checked: an upper bound on how late the
acknowledge of an access that acted before the reset may arrive.
