COLOMBO-ASD interface
=====================

This is what the detector shows at its ports and registers. The internal
function (hash, buckets, decay, pipeline) is in the specification, and the
numbers you need to predict every output are given there or below.

Ports
-----

=======================  =====  ====  ======  ========  ==================================
Port                     Width  Dir   Side    Clock     Timing (share of the period)
=======================  =====  ====  ======  ========  ==================================
``ig_desc_valid``        1      in    west    clk_core  arrives by 45%
``ig_desc_header``       256    in    west    clk_core  arrives by 45%
``fl_valid``             1      out   west    clk_core  valid by 50%
``fl_flag``              1      out   west    clk_core  valid by 50%
``fl_class``             2      out   west    clk_core  valid by 50%
``fl_tag``               8      out   west    clk_core  valid by 50%
``eg_desc_valid``        1      in    east    clk_core  arrives by 45%
``eg_desc_header``       256    in    east    clk_core  arrives by 45%
``mr_valid``             1      out   north   clk_core  valid by 40%
``mr_data``              176    out   north   clk_core  valid by 40%
``mr_ready``             1      in    north   clk_core  arrives by 40%
``rp_req``               1      in    north   clk_cfg   arrives by 40%
``rp_write``             1      in    north   clk_cfg   arrives by 40%
``rp_addr``              16     in    north   clk_cfg   arrives by 40%
``rp_wdata``             32     in    north   clk_cfg   arrives by 40%
``rp_ack``               1      out   north   clk_cfg   valid by 40%
``rp_rdata``             32     out   north   clk_cfg   valid by 40%
``clk_core``             1      in    north             1.04 ns (1.00 ns after the ECO)
``clk_cfg``              1      in    north             10 ns, asynchronous to clk_core
``rst_core_n``           1      in    north             asynchronous, active low
``rst_cfg_n``            1      in    north             asynchronous, active low
``scan_en``              1      in    north             1 in shift mode
``test_mode``            1      in    north             1 in every test mode
``scan_in``              28     in    north             scan chain inputs
``scan_out``             28     out   north             scan chain outputs
=======================  =====  ====  ======  ========  ==================================

Budgets count from the mean clock arrival at the macro's own registers. In
functional use ``scan_en`` and ``test_mode`` are 0.

Scan chains 0 to 15 run through the ROWs (four each, ROW *n* on chains 4\ *n*
to 4\ *n* + 3), chains 16 to 23 through FE, chains 24 to 26 through the top's
own clk_core registers and chain 27 through its clk_cfg registers. Each chain
holds at most 1,000 flip-flops of one clock domain. In shift mode both clocks
run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Descriptors and flags
---------------------

A descriptor is sampled on every rising edge of ``clk_core`` at which its
valid bit is 1. There is no ready signal: one ingress and one egress
descriptor are accepted in every cycle. The header layout is in the
specification, section Descriptor.

For every ingress descriptor presented in cycle *c*, the flag return shows
exactly one record in cycle *c* + 13, with ``fl_valid`` at 1. ``fl_tag`` is the
descriptor's tag, ``fl_class`` its class (0 when it matched no rule) and
``fl_flag`` is 1 when the event flagged. In every other cycle ``fl_valid`` is
0 and the other flag outputs are 0.

Mitigation records
------------------

Each flagged ingress event offers one 176-bit record (specification, section
Estimates and flag) to an 8-entry queue in the cycle its flag is presented,
cycle *c* + 13 for a descriptor presented in cycle *c*. The queue takes the
record at the edge that ends that cycle, so ``mr_valid`` shows it from cycle
*c* + 14 at the earliest.
``mr_valid`` is 1 while the queue holds a record, and ``mr_data`` then shows the
oldest one. A record is transferred at each rising edge of ``clk_core`` at
which ``mr_valid`` and ``mr_ready`` are both 1. A record that arrives when the
queue holds 8 records is dropped and counted in ``RECORDS_DROPPED``. A record
transferred at that same edge still counts as held, so a full queue drops the
new record even while it is being read. Records leave in the order of their
flags.

Register port
-------------

The register port runs on ``clk_cfg``. A transfer starts when ``rp_req`` is 1
at a rising edge of ``clk_cfg`` and the port is idle. ``rp_write``, ``rp_addr``
and ``rp_wdata`` must then stay stable and ``rp_req`` must stay 1 until the
acknowledge. The port answers with ``rp_ack`` at 1 for exactly one cycle, and
``rp_rdata`` holds the read data in that cycle (0 for a write). The transfer
completes at the edge at which ``rp_req`` and ``rp_ack`` are both 1. If
``rp_req`` is still 1 in the next cycle it starts a new transfer. A transfer
first sampled at or after edge *R* + 3 of the last core reset (section
Resets) takes at most 8 ``clk_cfg`` cycles from the edge that samples
``rp_req`` to ``rp_ack``, and the port can be busy for up to 4 more cycles
before it samples the next request. Every register sits in the clk_core
domain, and each access acts in one clk_core cycle between the request and
the acknowledge.

Addresses are word addresses. An address that is not listed reads as 0 and
ignores writes. Fields not listed read as 0.

Registers
---------

=============  =======================  ======  ============  ==========================================
Address        Name                     Access  Reset         Function
=============  =======================  ======  ============  ==========================================
0x0000         ``STATUS``               see     0x0000_0001   status bits, below
0x0001         ``EPOCH_PERIOD``         RW      0x0000_0400   epoch length in clk_core cycles (32 bits)
0x0002         ``EPOCH``                RO      0             current epoch in [7:0]
0x0010+c       ``INGRESS_EVENTS[c]``    RC      0             matched ingress descriptors of class c
0x0014+c       ``EGRESS_EVENTS[c]``     RC      0             matched egress descriptors of class c
0x0018         ``INGRESS_UNMATCHED``    RC      0             ingress descriptors that matched no rule
0x0019         ``EGRESS_UNMATCHED``     RC      0             egress descriptors that matched no rule
0x001A         ``FLAGS``                RC      0             flagged ingress events
0x001B         ``RECORDS_SENT``         RC      0             records transferred on ``mr_*``
0x001C         ``RECORDS_DROPPED``      RC      0             records dropped at a full queue
0x0100+w       ``RULE_STAGE[w]``        RW      0             rule staging, w = 0 to 3
0x0110+c       ``THRESHOLD[c]``         RW      0xFFFF_00F0   thresholds of class c
0x0180+8r      ``RULE_VALUE_LO[r]``     RO      0             value [31:0] of rule r
0x0181+8r      ``RULE_VALUE_HI[r]``     RO      0             value [63:32]
0x0182+8r      ``RULE_MASK_LO[r]``      RO      0             mask [31:0]
0x0183+8r      ``RULE_MASK_HI[r]``      RO      0             mask [63:32]
0x0184+8r      ``RULE_CONTROL[r]``      RW      0             control of rule r, writing applies the rule
0x0200+w       ``SECRET_STAGE[w]``      WO      0             secret staging, bits [32w+31:32w]
0x0210+n       ``SECRET_APPLY[n]``      WO                    any write applies the staged secret to row n
=============  =======================  ======  ============  ==========================================

RC counters are 32 bits wide, wrap at 2^32 and are cleared to 0 by a write of
any value. WO registers read as 0.

``STATUS``:

=====  ==================  ======  =====  =============================================
Bit    Name                Access  Reset  Function
=====  ==================  ======  =====  =============================================
0      ``CORE_RESET``      W1C     1      set by every core reset
1      ``SECRET_REFUSED``  W1C     0      a secret apply was refused
2      ``WARMING``         RO      0      a row is warming
5:4    ``WARM_ROW``        RO      0      the row that warms (0 when none)
8      ``ARMED``           RO      0      some rule is enabled
=====  ==================  ======  =====  =============================================

``RULE_STAGE`` words 0 to 3 hold value [31:0], value [63:32], mask [31:0] and
mask [63:32]. ``RULE_CONTROL`` holds the enable in bit 0, the direction in bit 1
(0 ingress, 1 egress) and the class in bits [5:4]. A write to
``RULE_CONTROL[r]`` copies the staging register and the written control into
rule *r* in one clk_core cycle. Staging words of rules and of secrets keep
their value after an apply.

``THRESHOLD[c]`` holds *S* in bits [3:0], *M* in bits [7:4] and *OFFSET* in bits
[31:16]. The reset value never flags, since ``15 * 0 + 65535`` exceeds every
count. A threshold is one word, so a write replaces it in one cycle.

Writes of ``EPOCH_PERIOD`` below 16 store 16.

Applying entries
----------------

Writes to ``RULE_CONTROL``, ``THRESHOLD`` and ``SECRET_APPLY`` apply an entry.
While ``CORE_RESET`` is 1 they are acknowledged and change nothing, so an entry
whose staging was cleared by a core reset never takes effect. After a core
reset you clear ``CORE_RESET`` first and then stage every entry again from its
first word.

A ``SECRET_APPLY`` write while no rule is enabled takes effect at once and the
row does not warm, even while another row still warms. If that row is itself
warming, it warms on to the end of that warming. Once a rule is enabled, an apply makes the row warm for 14
epochs (specification, section Secrets and warming), and an apply while any
row warms is refused and sets ``SECRET_REFUSED``.

Resets
------

Every reset below acts on its own domain alone. Inside the block every reset
is synchronous behind one synchroniser for each domain.

================  =========================  ==========================================================
Reset             Minimum length             What it clears
================  =========================  ==========================================================
``rst_core_n``    4 clk_core cycles          every register of the clk_core domain (rules disabled,
                                             thresholds that never flag, secrets zero, all buckets
                                             empty, epoch 0, counters 0, queue empty), and sets
                                             ``CORE_RESET``
``rst_cfg_n``     2 clk_cfg cycles           the register port: a transfer in progress is dropped
================  =========================  ==========================================================

Let edge *R* be the first rising edge of ``clk_core`` at least 50 ps after
``rst_core_n`` rises. A descriptor presented in the cycle that ends at edge
*R* + 3 is the first that is accepted, and this cycle is the first cycle of
epoch 0. Earlier descriptors are ignored. ``fl_valid`` and ``mr_valid`` are 0
from the second rising edge of ``clk_core`` after ``rst_core_n`` falls until
records of accepted descriptors arrive.

Let edge *Q* be the first rising edge of ``clk_cfg`` at least 200 ps after
``rst_cfg_n`` rises. ``rp_req`` is first sampled at edge *Q* + 2. ``rp_ack`` is 0
while ``rst_cfg_n`` is low.

A reset of one domain alone:

* ``rst_cfg_n`` during a transfer drops it. No acknowledge is given. A write
  may or may not have acted in the clk_core domain. The core keeps running and
  every register keeps its value.
* ``rst_core_n`` during a transfer has one of two outcomes, depending on
  where in the transfer it lands. If the access has already acted in the
  clk_core domain, the transfer completes with that access: a read returns
  the value from before the reset, and the acknowledge can arrive while
  ``rst_core_n`` is low or just after. Otherwise the transfer is held until
  the core has left reset and run 32 more clk_core cycles (which lets any
  acknowledge from before the reset clear the clk_cfg side). A held read
  then acts on the reset state. A held write is acknowledged without
  acting, so it changes no register. A transfer first sampled after
  ``rst_core_n`` falls and before edge *R* + 3 is held in the same way. A
  held transfer is acknowledged within 8 ``clk_cfg`` cycles after edge
  *R* + 32.
* A write that meets a core reset therefore leaves every register in its
  reset state, whether it acted before the reset or was held. A ``STATUS``
  write cannot clear the ``CORE_RESET`` bit that the reset set, so
  ``CORE_RESET`` reads 1 until a ``STATUS`` write first sampled at or after
  edge *R* + 3 clears it. You cannot tell the two outcomes apart from the
  port, so after a core reset you read ``STATUS`` and load the configuration
  again.
* While ``rst_core_n`` is low no descriptor is accepted and no transfer
  starts to act.

Where requests meet
-------------------

The outcome wherever two requests meet on one bucket, host or register:

======================================================  ===================================================
Case                                                    Outcome
======================================================  ===================================================
two events of one direction to one bucket, 1, 2 or 3    the later event sees the earlier one's update, with
cycles apart, or in consecutive cycles                  the count decayed to the later event's epoch
ingress and egress to one host in one cycle             the ingress estimate does not include that egress
                                                        event
egress one cycle before ingress to one host             the ingress estimate includes the egress event
ingress one cycle before egress to one host             the egress event does not change that ingress
                                                        event's estimate
any of these across an epoch step                       each event uses its own epoch, and counts written
                                                        in the earlier epoch are halved once when read in
                                                        the later one
register write or apply under traffic                   takes effect in one clk_core cycle. Every
                                                        descriptor is classified and judged entirely by the
                                                        old or entirely by the new entry, and the switch
                                                        happens once
secret apply under traffic                              events presented within 16 cycles of the apply may
                                                        be hashed with either secret. If the row warms,
                                                        every event in flight that may read the cleared
                                                        row leaves it out of its minimums
counter clear and an increment in one cycle             the counter reads 0 afterwards
two rows' secrets applied while a rule is enabled       the second is refused while the first row warms
``rst_core_n`` during a transfer, or a transfer         a read returns the value from before the reset or
first sampled after ``rst_core_n`` falls and before     acts on the reset state, and a write leaves every
edge *R* + 3                                            register in its reset state (Resets)
``rst_cfg_n`` during a transfer                         dropped with no acknowledge (Resets)
record arriving at a full queue                         dropped and counted, even if a record leaves at
                                                        that edge
======================================================  ===================================================
