Scan shift and four-state checks
================================

Runs: ``make four-state`` and ``make scan-shift`` at commit c2060b0, on the
placed databases of run 06.

The first scan shift run (on the databases of runs 03 to 05) failed on every
chain, 36 of 36::

    FAIL chain 0 (asd_row, clk_core, 811 flops, inverting): 543 of 1067 bits wrong, 543 unknown

The stitch moved each ``scan_out`` port onto the last flop of its chain, but
left the tie that had held the port at 0, through a buffer, on a net that kept
the port's name. ``write_verilog`` then gave the port a second driver, and
every 1 leaving a chain came out unknown. ``flow/scan_stitch.py`` now removes
that net and its buffer (commit 7d7a4fc). After it::

    asd_row: scan_shift: asd_row 4 of 4 chains pass
    asd_fe: scan_shift: asd_fe 6 of 6 chains pass
    asd_top: scan_shift: asd_top 26 of 26 chains pass
    PASS scan_shift: every chain of asd_row asd_fe asd_top

The top's run takes in the ROW and FE netlists, so it shifts all 26 macro
chains. The four-state run of the RTL from unknown registers, with both
resets at their minimum lengths, gave::

    four_state: 7779 samples of control outputs, 0 unknown, 0 other errors
    PASS four_state: no unknown control output after reset

Both checks fail on the bad inputs in ``tests/cases/checks`` (a valid
register without its reset, a cut chain).

FE's chains now hold 1,290 to 1,294 flops, over the target of about 1,000,
since FE holds its rule table twice; this is listed in ``signoff/pending``.
Not covered: scan capture, and chains after the clock tree and routing.
