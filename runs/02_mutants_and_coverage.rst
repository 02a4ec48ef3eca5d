Mutants and coverage at every level
===================================

Runs: ``signoff run signoff/asd_NAME.toml --only mutants,coverage -j 4`` for
the top, the ROW and FE, first at commit 38cd7b8 and again at 20338df.

The first draw left these survivors among others: a rule's class bit stuck at
1 (FE 5, 22), a readback bit of a rule value (FE 12), the egress decay with
shift bit 1 stuck (ROW 4), and an age-table write valid stuck at 1 (top 95,
101). Each was answered with stimulus, never with a change of the RTL:

* nested rules run a second pass with every class and every value bit that
  the mask ignores complemented, and read every rule back,
* each row's egress counts are read 2 and 3 epochs after their write,
* a write index is parked on one bucket for 256 epochs, and the bucket must
  then read zero,
* traffic runs while ``rst_core_n`` is low.

=========  ======================  ======================  ================
Level      Mutants (all)           Mutants (control)       Lines, branches
=========  ======================  ======================  ================
top        27/30 then 28/30        18/20 then 20/20        100%, 99.4%
ROW        28/30 then 29/30        20/20                   100%, 100%
FE         27/30 then 30/30        16/20 then 16/20        100%, 100%
=========  ======================  ======================  ================

After FE took a second rule table (run 06) a new draw left FE 7, a fault that
applies the ingress copy of rule 6 on a read of its control word. The
``registers`` run now applies every rule alone in each direction, sends
traffic that only that rule matches, and reads every control word between
sweeps. A run at commit 7a7dc0f plus these tests gave:

=========  ======================  ======================  ================
Level      Mutants (all)           Mutants (control)       Lines, branches
=========  ======================  ======================  ================
top        28/30                   20/20                   100%, 99.4%
ROW        30/30                   20/20                   100%, 100%
FE         30/30                   17/20                   100%, 100%
=========  ======================  ======================  ================

Survivors left in the last draw, with the reason each cannot change an
output:

* top 21: an extra SRAM read while idle, whose data no output uses.
* top 30: the clk_cfg reset synchroniser releases one edge early. The
  interface description gives a transfer only a maximum length.
* FE 93, 98: a valid register that loses its reset. It copies a stage that
  the same reset clears, so it holds 0 from the second reset edge on.
* FE 102: the first delay-line matched bit resets to 1. The bubble reaches the
  compare about 12 cycles after the release, while the thresholds still
  never flag, and no threshold write can act that early.

The only uncovered branch is the ``test_mode`` arm of the reset synchroniser,
which the functional bench never drives. The parked-index test covers 8 of
the 4,096 age entries and the neighbour-age test one slot of one egress age
group, so such faults elsewhere are not tested.
