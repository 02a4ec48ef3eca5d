Design review
=============

The plan was reviewed against the requirements before design work started,
and again later from a second reading of the plan. Each row gives the case
that failed, its severity, the fix now in the specification, and the test or
run that shows it closed. Test names are runs of the top-level testbench
(``+test=NAME``). Runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A saturated host is followed by a line-rate flood of another bucket
       for 256 epochs, so no idle-slot sweep runs. The 8-bit stamp then
       aliases and the host's old count of 16,383 reads as current.
     - high
     - A 2-bit age for every bucket in flip-flops, set to 0 on write,
       stepped every 64 epochs, and age 2 reads as zero (specification,
       section Decay and age). No sweep and no clear after reset.
     - ``alias``
   * - O2
     - After one row is re-keyed its buckets hold only recent traffic, so
       its egress estimate of a balanced host is far below the other rows'
       and the minimum flags the host.
     - medium
     - Applying a secret makes the row warm for 14 epochs and FE leaves it
       out of both minimums. One row warms at a time.
     - ``rekey``, ``warming``
   * - L1
     - ASAP7 scan flops have no reset pin and the configuration registers'
       clock gates stay shut during reset, so rules, thresholds and the
       epoch period come out of reset random.
     - high
     - Synchronous resets inside, one synchroniser for each domain, clock
       gates forced open during reset, a reset value for every field, and
       minimum reset lengths with first accepting cycles in the interface
       description.
     - ``core_reset``, ``cfg_reset``, ``resets``, gate-level runs from random
       and all-ones starts, four-state run (not built yet)
   * - L2
     - A rule rewritten word by word is live while half written and
       classifies about 40 descriptors with a mixed value and mask.
     - medium
     - Rules, thresholds and secrets are staged and applied in one clk_core
       cycle by their control word. A threshold is one word.
     - ``rules``
   * - L3
     - A core reset alone disables every rule and nothing tells software.
     - medium
     - ``STATUS.CORE_RESET`` is set by every core reset and cleared by
       writing 1. Rules and thresholds can be read back.
     - ``core_reset``
   * - B1
     - FE at 310 by 13 um cannot hold about 4,980 flip-flops and its logic
       at 58%.
     - high
     - FE is about 20 um tall, its height set from its synthesised area at
       58%, and the FE-to-ROW channels narrow to about 8 um.
     - runs 00 and 04: 3,214 um2 of cells with scan flops give a core of
       322.3 by 17.8 um (die 20.0 um), placed at 59.2%; after the tree and
       hold repair FE routed at 72.2% (run 08)
   * - B2
     - FE's 20 um ends have too few M4 and M6 tracks for 269 pins and about
       390 horizontal wires near each end.
     - high
     - Descriptor and flag pins spill onto FE's north and south edges within
       30 um of each end, and FE's M6 straps are sparse. Not enough: the
       rule table's 2,048 bits also ran the spine (run 04), so FE now keeps
       a copy of the table beside each direction's classifier. Since run 24
       FE's core is 26.46 um tall (98 rows, from its routed area at 58%),
       and its 269 west and 257 east pins all stand on its ends, in the
       macro's own pin order, with none spilled.
     - run 04 (42,093 tracks of overflow), run 06 (no overflow at 58%),
       run 08 (FE routed with no violation at a 10% layer adjustment) and
       run 24 (taller FE, no overflow, no router violation)
   * - B3
     - Registers at 500 to 580 ps and SRAM clock pins 40 to 60 ps earlier
       spread over 140 ps against the 100 ps skew limit.
     - medium
     - A written skew budget at SS: SRAM lead of 25 to 30 ps, at most 35 ps
       inside a partition, at most 15 ps between partitions.
     - ``checks/clock_tree.py`` on the routed partitions (run 08): SRAM
       lead 29.0 ps at SS, but register skew 74.1 ps in ROW and 126.6 ps in
       FE. The tree stage now pads every gate branch and leaf to the latest
       leaf and fails over 35 ps on the placed tree, and ROW's closing round
       pads again on the extracted parasitics: ROW's routed registers spread
       33.7 ps at SS, FE's 59.3 ps, its egress branches late once routed
       (run 13). Not met in FE: in run 15 ROW's spread 33.9 ps and FE's
       59.0 ps; FE's closing round swaps the delay cells ahead of its latest
       registers to SLVT, which holds sign-off's port register skew to
       38.3 ps against 52 ps but leaves the spread.

Architecture change after the first placement
----------------------------------------------

The second rule table of FE (finding B2) was reviewed the same way, against
the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Readback comes from the egress copy only, so an apply that reaches
       only the ingress copy (a fault in its write enable) would leave
       ingress descriptors classified by an old rule while readback shows
       the new one.
     - medium
     - Both copies are written from one decoded write in the same cycle.
       The bench applies every rule in each direction and then sends traffic
       that only that rule matches, so a fault in either copy shows at the
       ports.
     - ``registers``, ``rules``
   * - A2
     - The die grows from about 20 to 24.3 um in FE, which moves the top's
       outline away from 320 by 200 um.
     - low
     - The top's outline is derived from the partitions: it widens with
       the taller FE to stay at 1.6:1, and the channels stay at 8 um.
     - run 06

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset only one row may warm, so the four secrets take
       42 epochs to load and the rows hash with zero secrets meanwhile.
     - medium
     - While no rule is enabled every secret apply takes effect without
       warming. Later an apply while a row warms is refused and sets
       ``STATUS.SECRET_REFUSED``.
     - ``rekey``
   * - S2
     - Port budgets count from the macro's own mean clock arrival, but the
       neighbouring pipelines capture at 595 ps, so a flag launched from an
       early register can race the next capture.
     - medium
     - The ``ig_*``, ``eg_*`` and ``fl_*`` ports are also constrained against a
       virtual clock arriving at 595 ps, beside the mean-based budgets.
     - top sign-off timing (not run yet)
   * - S3
     - A core reset between staging and the control word clears the staging
       register, and the control write then makes a zero entry live.
     - high
     - While ``STATUS.CORE_RESET`` is 1 every apply write is acknowledged and
       changes nothing, so you must clear the bit and stage again.
     - ``core_reset``
   * - S4
     - A rule applied between the match stage and class select pairs the
       old match with the new class.
     - medium
     - The match stage registers each rule's class together with its match
       bit, and class select reads only these copies.
     - ``rules``

Layout review
-------------

The first routed pass was read against the floorplan section of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One FE key pin fed the ROW above FE and the ROW below it, so 725 top
       nets crossed FE, which blocks M1 to M6. The top's global route
       overflowed by 69,788 tracks on M3 and M5 over FE.
     - high
     - FE drives each key set on the edge that faces its ROW, from the same
       registers (``key2_*`` and ``key3_*`` for ROW2 and ROW3).
     - run 08; bench runs ``workload`` and ``rekey`` through all four ROWs

   * - R2
     - The top's own logic sits in the 13.8 um centre region, and its 323
       north pins turn towards it in a 3.8 um strip above ROW0 and ROW1.
       The top's global route still overflows there and over FE under the
       middle of each ROW pair, where 191 top nets still have pins on both
       sides of FE: the configuration bus (``cfg_wdata`` and the apply and
       stage strobes) feeds the ROW above and the ROW below from one net, with
       its repair buffers, and the router keeps those nets on M3 and M5,
       which FE blocks, instead of M7.
     - high
     - Both regions are 28 um wide and FE grew with them, which leaves
       6.4 um strips above and below the ROWs at 1.6:1. The nets across FE
       stay, because the global router, not the floorplan, kept them off M7:
       with M7 as its top layer it counts M7 over a partition as unreachable
       (408,125 M7 resources with the partitions, 1,829,124 without). The
       top's global route gets M8 at no capacity and fails if a guide reaches
       it. The top then routed with no overflow at a 10% adjustment and no
       detailed-route violation.
     - runs 10 and 11
   * - R3
     - The top's register tree padding delayed only one of the two trees
       that the tree builder leaves on the clock port net, so the gated
       registers arrived 150 to 200 ps after the free ones, and hold repair
       ran out of buffers at 59 ps.
     - high
     - Both trees hang from one buffer, which is padded.
     - run 11
