COLOMBO-ASD specification
=========================

The detector counts, for every protected host, how often each of four kinds of
traffic enters and leaves the network, and flags a host whose incoming count is
out of proportion to its outgoing count. Four independent count-min rows keep
the counts. A front end classifies descriptors, takes the minimum over the rows
and decides the flag. The block is one hard macro in ASAP7, clocked at 962 MHz
(1.04 ns) in the base revision and at 1.00 GHz after a timing ECO.

What you see at the ports and registers is given in the interface description
(doc/interface.rst). This document gives the internal function, the pipeline,
the partitions and their ports, the floorplan and the clocking.

Levels
------

=========  ============  =====================================  ==============================  ===========
Level      Module        Placed                                 Memories                        Utilization
=========  ============  =====================================  ==============================  ===========
ROW        ``asd_row``   four times (``u_row0`` to ``u_row3``)  12 ``fakeregfile_128x64``        53%
FE         ``asd_fe``    once (``u_fe``)                        none                            58%
top        ``asd_top``   the macro                              the five partitions             not set
=========  ============  =====================================  ==============================  ===========

The sizing parameter is ``BUCKETS`` on ``asd_row`` (512, accepted 256 to 1,024
in powers of two). Each array has ``BUCKETS/128`` banks of one macro each.

Clocks ``clk_core`` (1.04 ns, 1.00 ns after the ECO) and ``clk_cfg`` (10 ns) are
asynchronous to each other. Resets ``rst_core_n`` and ``rst_cfg_n`` are active
low, one for each domain. The modes are ``func`` and ``shift``.

Descriptor
----------

Each direction presents one descriptor a cycle: a valid bit and a 256-bit
header.

===========  ======  =======================================================
Bits         Width   Field
===========  ======  =======================================================
[255:128]    128     host address (IPv6, or IPv4 in [159:128])
[127:120]    8       IP protocol
[119:112]    8       TCP flags
[111:96]     16      source port
[95:80]      16      destination port
[79:64]      16      application flags
[63:56]      8       tag
[55:52]      4       IP version
[51:0]       52      not read
===========  ======  =======================================================

Bits [127:64] form the 64-bit classification field. When the IP version is 4
the host key is ``{80'h0, 16'hffff, header[159:128]}`` (the ::ffff:0:0/96
mapping) and the upper 96 address bits are ignored. Any other version uses
``header[255:128]`` as it is.

Classification
--------------

Rule *r* (0 to 15) holds a 64-bit value, a 64-bit mask, a class (0 to 3), a
direction (0 ingress, 1 egress) and an enable. A descriptor matches rule *r*
when the rule is enabled, its direction is the descriptor's and
``((field ^ value) & mask) == 0``. The lowest-numbered matching rule gives the
class. A descriptor that matches no rule is unmatched: it is counted in the
statistics, changes no bucket and, on the ingress side, returns a flag record
with the flag at 0 and class 0.

FE keeps one copy of the rule table beside each direction's classifier, so
that the 2,048 value and mask bits never run the length of the spine. Both
copies take every staging and control write in the same cycle, and readback
comes from the egress copy.

The match stage registers, for every rule, its match bit together with a copy
of the rule's class. Class select in the next stage uses only these copies, so
a rule applied between the two stages can never pair an old match with a new
class.

Hash
----

Each ROW maps the 128-bit host key to a bucket index with a multilinear hash
over GF(2^16):

.. math::

   h = \sum_{i=0}^{7} k_i \cdot m_i \bmod p(x), \qquad p(x) = x^{16} + x^5 + x^3 + x^2 + 1

where ``m_i = host[16*i+15 : 16*i]`` and ``k_i = secret[16*i+15 : 16*i]``, the
products are carry-less and the sum is exclusive-or. The eight 31-bit products
are summed before one reduction. The bucket index is ``h[8:0]`` for 512
buckets (the low ``log2(BUCKETS)`` bits in general). Index bits [8:7] select
the bank and bits [6:0] the macro address.

Only the index bits of *h* are needed, and they depend on the same product
bits and on bits [30:16] alone, so product bits [15:9] are never built at 512
buckets. Each of the 16 multipliers in a ROW is then a plain partial-product
array of 165 AND terms with one exclusive-or tree for each bit, which gives
the least depth. A standard-basis multiplier of this kind has quadratic size
and logarithmic depth, while Karatsuba's method is smaller only from about 17
bits upward and is deeper (Complexity of computation in finite fields,
sections 1.2 and 2.2). Its splitting adds exclusive-or levels ahead of the
tree (Karatsuba-Ofman multiplier over GF(3^m), section 2). At 16 bits, with
the unused middle bits already pruned, the array form is both small enough
and the shallowest, so it is kept.

Bucket word
-----------

A bucket is one 64-bit macro word.

=========  =====  ===========================
Bits       Width  Field
=========  =====  ===========================
[13:0]     14     count of class 0
[27:14]    14     count of class 1
[41:28]    14     count of class 2
[55:42]    14     count of class 3
[63:56]    8      epoch stamp of the last write
=========  =====  ===========================

Counts saturate at 16,383.

Decay and age
-------------

A count that is read is shifted right by the number of epochs elapsed since
its stamp, ``(epoch - stamp) mod 256``, and reads as zero when 14 or more
epochs have elapsed.

Beside each array a ROW keeps a 2-bit age for every bucket in flip-flops: one
table for the ingress array and one for the egress arrays (both copies are
always written together). A write sets the bucket's age to 0. One edge after
bits [7:6] of the epoch in the ROW's key input register change, every age
steps up by one, saturating at 2, except the ages of buckets written at that
same edge, which become 0. The step is registered once so that its fanout of
2,048 flip-flops starts from a register. A bucket of age 2 reads as all counts zero, whatever its macro
word holds. A core reset and a secret apply set every age to 2 in one cycle.

A read at the edge that clears the ages still sees the old ages, and an event
that read its bucket before that edge writes its old count back after it. The
read at the clearing edge therefore reads all counts zero, whichever word it
takes, and so does a read at the next edge that takes the W2 word (see
Bypass). The W1 word at that next edge comes from the read at the clearing
edge and is used as it is. No count from before the clear is read after it.

A bucket of age 0 or 1 was written less than 129 epochs ago, so its stamp
cannot alias. A bucket of age 2 is at least 64 epochs old, and zero is its
correct decayed value. The effect at the ports is therefore exactly that of an
unbounded epoch counter: a count reads as its stored value shifted right by
the true number of elapsed epochs, and as zero after 14 or more. The
reference model works that way and holds no ages.

Row update
----------

An ingress event reads its bucket in the ingress array, decays it to the
event's epoch, increments its class count (saturating), writes the whole word
back with the event's epoch as stamp, and sets the bucket's age to 0. An
egress event does the same in egress copy A and writes the same word into
copy B. The ingress event also reads copy B at its own index and returns the
decayed egress count of its class.

The ROW returns two estimates for every matched ingress event: the ingress count of
its class after the increment, and the egress count of its class from
copy B.

Ordering. An event sees every earlier event of its own direction, including
one in the previous cycle. An ingress event sees every egress event presented
in an earlier cycle, and not the egress event presented in its own cycle.

Bypass
------

The macros read before they write when both ports address one word at the
same edge. An event that reads at edge *e* therefore misses the write of the
event one cycle ahead (still in stage W1) and the write at edge *e* (now in
stage W2). Each array compares its read index with W1 and W2, and takes the
newest match, W1 before W2, before the macro word. The ingress lookup in copy B
compares with the egress pipeline's W1 and W2 in the same way. A bypassed word
has age 0 and is decayed to the reading event's epoch like any other, except
next to a clear of the ages, where it can read as zero (see Decay and age).

Pipeline
--------

Edge *n* ends cycle *n*. A descriptor presented in cycle *c* is sampled at
edge *c*, which is stage 1 below.

=======  =====  =========================================================
Stage    Level  Work
=======  =====  =========================================================
1        FE     descriptor input register at the west or east edge, epoch and
                warming mask sampled
2        FE     16 masked compares, match bits and class copies registered
3        FE     class select, host extract, epoch stamped, key output
                registers under the ROW pins
4        ROW    key input register
5        ROW    hash: carry-less products summed in pairs
6        ROW    hash: final sum and reduction, index registered. In the next
                cycle the index drives the macro read address, and the age
                read and bypass compares are registered at edge 7
7        ROW    macro read edge. Read data, bank select, bypass, decay and
                increment settle in this cycle
8        ROW    new bucket word and estimates registered (W1), W1 drives the
                macro write port
9        ROW    macro write edge, W1 moves to W2, estimate output register
10       FE     estimate input registers, one set for each ROW, the event's
                class thresholds selected and the rows to leave out registered
11       FE     minimum of each estimate over the rows not left out, with
                ``M * egress + OFFSET`` formed for every row and the one of
                the minimum egress row kept
12       FE     shift and threshold compare
13       FE     flag output register and record to the top's queue
=======  =====  =========================================================

The flag of a descriptor presented in cycle *c* is on the flag return ports in
cycle *c* + 13, so the flag latency is exactly 13 cycles, against the limit of
18. The five spare cycles are not used.

Estimates and flag
------------------

FE takes the minimum of the ingress estimates and, separately, of the egress
estimates over the rows that are not warming. It flags when

``(ingress_min << S) >= M * egress_min + OFFSET``

where the 4-bit shift *S*, the 4-bit multiplier *M* and the 16-bit *OFFSET*
are set for each class. Because ``M * e + OFFSET`` never falls as *e* grows,
taking it at the row of the minimum egress estimate equals forming it from the
minimum. If no row is eligible both minimums read 0, which the one-row
warming rule never allows in use. The compare is done on 30 bits, unsigned, so nothing
overflows. An unmatched ingress descriptor never flags.

A flagged ingress event sends one 176-bit mitigation record to the top's
queue in the cycle its flag is presented.

=========  =====  ===================================================
Bits       Width  Field
=========  =====  ===================================================
[175:48]   128    host key (IPv4-mapped for version 4)
[47:40]    8      tag
[39:32]    8      epoch of the event
[31:18]    14     ingress estimate (minimum)
[17:4]     14     egress estimate (minimum)
[3:2]      2      class
[1]        1      1 when the IP version was 4
[0]        1      0
=========  =====  ===================================================

Epoch
-----

The epoch is an 8-bit count in the top. After a core reset it is 0 and the
timer counts from the first accepting cycle. Epoch 0 lasts the reset period
(1,024 cycles). At every step the epoch increments modulo 256 and the new
epoch lasts the period then held in ``EPOCH_PERIOD``. A write to
``EPOCH_PERIOD`` therefore changes the length of the epoch after the one in
which it lands. An event's epoch is the epoch of the cycle in which its
descriptor is presented.

Secrets and warming
-------------------

A row's secret is written word by word into a staging register and applied in
one clk_core cycle by a write to that row's apply register. Applying a secret
sets every age of that row to 2. If some rule is enabled, the row then warms:
FE leaves it out of both minimums for every event whose epoch is below
*k* + 14, where *k* is the epoch of the cycle after the apply acts (an
epoch step at the edge of the apply is not counted). This includes an event
that is still in flight when the row starts to warm, as given under FE's ports,
because that event may have read the cleared row. Only one row
may warm at a time. An apply while any row warms is refused and sets the
status bit ``SECRET_REFUSED``. While no rule is enabled (after a core reset, say)
every apply takes effect without warming, so all four secrets can be loaded
before traffic is counted. The reset value of every secret is zero, which maps
every host to bucket 0 until a secret is applied.

An event presented within 16 cycles of a secret apply may be hashed with
either secret; everything else about it is exact.

Partitions and their ports
--------------------------

Every crossing between partitions is register to register. All signals below
are in the clk_core domain and are active high.

``asd_row`` (placed four times):

======================  =====  ====  ================================================
Port                    Width  Dir   Function
======================  =====  ====  ================================================
``clk_core``            1      in    core clock
``core_reset``          1      in    synchronous reset from the top, registered on entry
``scan_en``             1      in    scan shift enable, clock-gate test enable
``test_mode``           1      in    test mode (not read inside a ROW)
``scan_in``             4      in    scan chain inputs
``scan_out``            4      out   scan chain outputs (0 until scan is stitched)
``key_epoch``           8      in    current epoch, every cycle
``key_ig_valid``        1      in    matched ingress event
``key_ig_class``        2      in    its class
``key_ig_host``         128    in    its host key
``key_eg_valid``        1      in    matched egress event
``key_eg_class``        2      in    its class
``key_eg_host``         128    in    its host key
``est_ig_count``        14     out   ingress estimate of the ingress event
``est_eg_count``        14     out   egress estimate (copy B) of the ingress event
``cfg_stage_write``     1      in    write one word of the secret staging register
``cfg_stage_word``      2      in    which word (bits 32w+31 to 32w)
``cfg_wdata``           32     in    the word
``cfg_apply``           1      in    apply the secret staged in earlier cycles to this row
======================  =====  ====  ================================================

The key of stage 3 is registered at stage 4, and the estimates of an ingress
event leave their output register at stage 9. The estimates are undefined for
cycles without a valid ingress event. A ROW takes keys from the second edge at
which ``core_reset`` is 0, whatever ``key_epoch`` did during the reset.

``asd_fe``:

======================================  =====  ====  ============================================
Port                                    Width  Dir   Function
======================================  =====  ====  ============================================
``clk_core``                            1      in    core clock
``core_reset``                          1      in    synchronous reset from the top
``scan_en``                             1      in    scan shift enable
``test_mode``                           1      in    test mode (not read inside FE)
``scan_in``                             8      in    scan chain inputs
``scan_out``                            8      out   scan chain outputs
``ig_desc_valid``                       1      in    macro port
``ig_desc_header``                      256    in    macro port
``eg_desc_valid``                       1      in    macro port
``eg_desc_header``                      256    in    macro port
``fl_valid``                            1      out   macro port
``fl_flag``                             1      out   macro port
``fl_class``                            2      out   macro port
``fl_tag``                              8      out   macro port
``key0_*`` to ``key3_*``                270    out   key set for ROWn, named as the ROW key ports
                                                     (``key0_epoch`` and so on); sets 2 and 3 leave
                                                     the south edge from the registers of sets 0 and 1
``est0_ig_count`` to ``est3_ig_count``  14     in    estimates of each ROW
``est0_eg_count`` to ``est3_eg_count``  14     in    estimates of each ROW
``epoch``                               8      in    current epoch from the top
``row_warming``                         4      in    rows left out of the minimums
``rules_armed``                         1      out   1 when some rule is enabled
``cfg_write``                           1      in    register write
``cfg_addr``                            8      in    word address inside FE's range (0x0100 to 0x01FF)
``cfg_wdata``                           32     in    write data
``cfg_rdata``                           32     out   read data for ``cfg_addr``, two cycles later
``ev_ig_valid``                         1      out   ingress descriptor at stage 3
``ev_ig_matched``                       1      out   it matched a rule
``ev_ig_class``                         2      out   its class
``ev_eg_valid``                         1      out   egress descriptor at stage 3
``ev_eg_matched``                       1      out   it matched a rule
``ev_eg_class``                         2      out   its class
``rec_valid``                           1      out   record for the queue (with ``fl_flag``)
``rec_data``                            176    out   the record
======================================  =====  ====  ============================================

The ``epoch`` and ``row_warming`` inputs hold the values of the current cycle,
and FE samples them with the descriptors at stage 1. FE carries them with the
event and stamps the epoch into the key at stage 3. At stage 10 FE registers the
rows to leave out of the event's minimums: every row that ``row_warming`` marks
in the cycle in which the event is presented or eight cycles later, at its
stage 9. The key buses carry the stamped epoch in every cycle, valid or not.

``asd_top`` has the macro ports listed in the interface description and holds
the register port and its crossing, the register block, the epoch timer, the
warming control, the record queue and the statistics counters. Each clock
domain has one reset synchroniser, whose two flip-flops are the only ones with
an asynchronous reset, kept out of the scan chains and bypassed when
``test_mode`` is 1. Each level registers ``core_reset`` once on entry before it
fans out.

Clock gates (the ASAP7 ``ICGx*`` cells behind the wrapper ``asd_clock_gate``)
gate configuration registers, statistics counters and pipeline registers that
hold only valid data. Their test enable is ``scan_en`` and each is forced open
while ``core_reset`` is 1, so that gated registers are reset too. SRAMs sit
behind ``asd_sram_128x64`` and synchronisers behind ``asd_sync``.

Floorplan
---------

The die is 347 by 217 um (1.6:1). FE is a spine about 337 by 29 um across the
full width at mid-height, so that ingress descriptors enter its west end and
egress descriptors its east end with no top-level logic in between but a
port buffer on each net, which sign-off wants at every port. Those buffers
stand in strips of rows 4.2 um wide between the die's west and east edges
and the partitions (since run 18). Without rows there they stood at the
die's corners, up to 110 um from their pins (run 16). ROW0 and
ROW1 sit above it, ROW2 and ROW3 below it, mirrored about the x axis so that
every ROW's FE-facing pins face FE. The channels between FE and the ROWs are
plain and about 8 um wide (at most 12 um). The top's own logic sits in two
regions of about 28 by 82 um: between ROW0 and ROW1 (register port, record
queue, north pins) and between ROW2 and ROW3. The statistics counters and
the epoch timer were planned for the south region, but they are placed with
the rest of the top: held there, the counters' read-back nets to the
register port crossed FE and the top's global route overflowed (run 14).

============================  ========================  ====================================
Dimension                     Figure                    Derivation
============================  ========================  ====================================
die width                     347 um                    2 x 155 (ROW) + 28 (region) + 2 x 5,
                                                        then 1.6 x height
die height                    217 um                    width / 1.6, which leaves 4.4 um over
                                                        2 x 82 (ROW) + 24 (FE at RTL freeze)
                                                        + 2 x 8 + 2 x 4
ROW                           about 148 x 78 um         six macro columns (50.2 um) and three
                                                        32 um channels, two macros high
                                                        (67.2 um) plus the rows above and below
FE                            about 337 x 29 um         routed area at 58%: the synthesised
                                                        area (4,109 um2 with scan flops)
                                                        grown by 24%, in pairs of rows,
                                                        within the die's spare height
============================  ========================  ====================================

A ROW's 12 macros stand in six columns of two. Each pair of columns faces one
logic channel of about 32 um, with the macro pins on the facing edges (MY on
the west side of a channel, R0 on the east side). From west to east the
channels hold the ingress array with its update logic, egress copy B with the
ingress lookup, and egress copy A with the egress update. The ingress age
table sits in the ingress channel and the egress age table in the egress
channel. The write port of copy B and the bypass into the ingress lookup cross
the two back-to-back macro columns on M6, the only horizontal layer above the
macros' M1 to M4 obstruction. A ROW's pins lie on its FE-facing edge under the
channel that uses them, and FE's pins lie directly opposite, so the top's nets
are straight M5 wires across the channel.

FE's height was first planned at about 20 um. At that height the global
route overflowed by 42,093 tracks, because both directions' compares read the
one rule table. With a rule table beside each classifier FE routed at 58%
of its synthesised area with a core 22.1 um tall (runs 04 and 06). Routed,
with its clock tree and its hold, repair and port buffers, FE filled 68.8%
of that core (release run L). Since run 24 its core has 98 rows (26.46 um),
the fewest pairs of rows that hold the routed area at 58%, where the routed
area is the synthesised area grown by 24%, as routing grew it in release
run L. The die has room for that, since its 1.6:1 width makes it 4.4 um
taller than two ROWs, the 24.3 um FE, the channels and the edges need. Each
ROW pair moved out by half of FE's growth.

FE registers every crossing on its own side. The key register set for ROW0
and ROW2 sits between their pins in the west half, and the set for ROW1 and
ROW3 in the east half. Each set leaves FE twice, on the north edge for the ROW
above and on the south edge for the ROW below, so that every key net at the
top is a straight wire across one channel. With one pin for both ROWs, 725 top
nets crossed FE, and the top's global route overflowed by 69,788 tracks on
the layers that FE blocks (run 08). The descriptor and flag pins (269 on
the west, 257 on the east) take FE's end edges on M4 at a two-track
spacing. FE's 22.3 um end edges were too short for them up to run 23, so
they spilled onto its north and south edges within about 30 um of each
end, and the top's ports for these buses were ordered along FE's outline,
over 50 um of the die's west and east edges, so that no two of these nets
crossed where they turned round FE's ends (run 11). That order is frozen in
the macro's pin order. Since run 24 every one of these pins fits on FE's
taller end edges, in the order of the macro's pins. FE's M6 straps are kept sparse, because its horizontal buses (about
390 wires across a cut near each end) need M4 and M6.

The regions were planned 14 um wide. In run 09 the record queue filled the
north one and the top's global route overflowed there, so both regions are
28 um wide (run 10). FE spans both ROW columns and the region, so it grew to
337 um.

Layers: partitions use M1 to M6 for signals, the top M1 to M7, and M8 and M9
carry power only. The top's global route is given M8 at no capacity. While M7
is its top layer, the global router counts M7 over a partition as unreachable,
because M6 is blocked below it, and every top net across FE overflowed (run
10). The route stage fails if a guide reaches M8, and the detailed router
stops at M7.

Clocks
------

``clk_core`` enters at the north centre. The top's tree is a balanced H-tree to
the five partition clock pins (each at the centre of the partition's FE-facing
edge, FE's at the centre of its north edge) and to the top's own registers.
The insertion delay from the macro pin to every register and SRAM clock pin
is at most 595 ps at every corner, and all these sinks lie within 100 ps of
each other. The sinks are kept near the upper end of that window, because the
neighbouring pipelines balance their trees to 595 ps.

==================================  =============  =========================================
Item                                Budget at SS   Note
==================================  =============  =========================================
top tree to a partition clock pin   about 200 ps   H-tree, padded to FE's longer trunk
tree inside a partition             about 340 ps   every partition padded to the same figure
SRAM clock pin lead                 25 to 30 ps    own branch, for the read path and the
                                                   macros' 50 ps input hold
register skew inside a partition    at most 35 ps
skew between partitions             at most 15 ps  the top's own registers inside the window
==================================  =============  =========================================

The SRAM lead shrinks to about half at the fast corner, so the SRAM inputs
still get hold buffers there. Sign-off's skew figures leave out SRAM pins and
the partitions' registers, so the project's own flat script measures insertion
and skew at every corner. ``clk_cfg`` has its own small tree in the north
region.

The trees are built as follows. In each partition the SRAM clock pins are
taken off the clock net before the tree builder runs, so that it balances
the registers and clock gates alone. The tree builder gives each clock
gate's tree its own insertion delay and balances them only coarsely: in run
11 the gate branches of a ROW arrived from 249 to 330 ps at SS, and its
registers spread over 111 ps on the placed tree. The flow therefore
finishes the tree itself, in three steps:

#. Every leaf net that spans more than 40 um is split, with one BUFx4 for
   each group of at most 12 registers within 20 um, at the group's centre.
   The tree builder clusters sinks only on nets of 200 or more, so a gate's
   registers otherwise hang straight from branch buffers up to 120 um away.
#. Every clock gate's branch, and every leaf with no gate above it, is
   padded with BUFx2 delay cells until its latest leaf is within 8 ps of
   the latest leaf of the level. The last delay cell of each branch is sized
   to the closest arrival.
#. Every leaf is then padded the same way.

The tree stage fails if the level's registers still spread over 35 ps at
SS on the placed tree. Routing moves the branches again, by 7 to 36 ps in
FE (run 13), so ROW's closing ECO round pads once more on the extracted
parasitics: each gate branch whose earliest register lies more than 25 ps
before the level's latest register gets as many delay cells as close the
gap without passing it. That padding raises the registers' mean after the
tree stage has set the SRAM lead (46.6 ps at the end of run 15), so the
round then puts delay cells ahead of the SRAM branch's root until the lead
is within half a cell of 27.5 ps, and a second round swaps cells on hold
paths to RVT in place (run 16). FE's round adds no cell, because its detailed
route did not converge with extra cells (runs 13 and 15): it swaps the
delay cells ahead of registers more than 40 ps after the level's mean at SS
to their SLVT twins instead. ROW's tree is built without the tree builder's gate
insertion delay, which leaves its latest gate branch 42 ps earlier. The
SRAMs then hang on a branch of their own from the clock pin: a root buffer
and one leaf buffer for each SRAM, since a leaf for four drove 220 fF and
gave their clock pins 220 ps of slew at TT (run 09). Delay buffers go in
front of that root until the SRAM pins arrive about 25 ps before the
registers' mean, and the last one is sized to the closest lead.

Every SDC limits clock path slew to 60 ps. Wire-limited clock pins are
barely faster at TT than at SS, so the tree is built to 60 ps at SS to keep
every clock pin at or under the 60 ps that sign-off allows at TT. Neither
the tree builder nor the timer applies that limit to a propagated clock,
so ``make clock-slew`` measures it on the final layout at every corner and
mode. At the top, the five partition
clock pins are taken off the same way. Each gets a leaf buffer as near it
as a row allows (a ROW's pin faces FE across a channel kept free of cells,
so its leaf stands in a logic region, about 78 um away), fed from a trunk
buffer on the centre line for each row of pins, fed from a root under the
port. Each partition's mean register latency is read from the
run that wrote its timing views. Delay buffers then go in front of the leaves
and of the top's own register tree until every register mean lies within
about 12 ps of the latest first mean, or of 560 ps at SS if that is later.
One delay cell moves a branch by about 25 ps, so the last one of each
branch, and of the top's own head, is then sized among the delay sizes to
the mean closest to that target (run 17). The top's tree is built without
the tree builder's obstruction-aware buffering: with it, the tree builder
counted the partitions and their halos as one blockage spanning the die and
moved every tree buffer inside it to the die's north or south edge (run 16).
Routed, the partitions' branches arrive earlier than the placed estimate
(FE 25 ps, the ROWs 15 to 20 ps), so the top's first closing round swaps
the delay cells ahead of its latest registers to SLVT (its head and the
partition branches left out) and then pads each partition's branch, ahead
of its leaf, to the mean of the top's own clk_core registers on the
extracted parasitics (run 17).
The tree builder leaves two trees on the top's port net, one for the free
registers and one for the clock gates, so both hang from one buffer, and
that buffer is padded (run 11). The top's leaf clusters hold at most 12
registers within 20 um, so that no leaf net spans FE.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the typical-only SRAM views, 3% setup uncertainty and
8 ps hold uncertainty.

=====================================  =========  =========  ================
Path segment                           Share      1.04 ns    1.00 ns
=====================================  =========  =========  ================
launching partition (clock to pin)     35%        364 ps     350 ps
top-level wire                         30%        312 ps     300 ps
capturing partition (pin to setup)     35%        364 ps     350 ps
=====================================  =========  =========  ================

A partition therefore sees an input delay and an output delay of 65% of the
period on most ports. The key buses are split from their real path instead.
A key bit leaves one FE register for the pins of all four ROWs, up to 170 um
apart, and crosses only the 8 um channel to a register behind an input
buffer in the ROW. With 35% FE's key outputs missed by up to 39.2 ps (run
10), and with 45% by up to 61.6 ps after the closing round (run 13), so the
key buses give FE 55%, the wire 5% and the ROW 40%. The wire is a straight
M5 run across the channel, and the ROW's side is one input buffer and a
register.

=====================================  =========  =========  ================
Key bus segment                        Share      1.04 ns    1.00 ns
=====================================  =========  =========  ================
FE (clock to pin)                      55%        572 ps     550 ps
top-level wire                         5%         52 ps      50 ps
ROW (pin to setup)                     40%        416 ps     400 ps
=====================================  =========  =========  ================

For hold, every crossing between levels starts at a register, whose clock
to output at FF is over 20 ps. A level's outputs must therefore change no
earlier than 2% of the period after its mean clock arrival, and its inputs
take that as their earliest arrival. The test mode input comes straight
from the macro pin and keeps 0. Flat timing across the hierarchy checks both
budgets against the real paths.

The macro ports use the budgets of the interface description, counted from
the mean clock arrival at the macro's own registers.

The hardest paths are the ROW read-modify-write (about 240 ps of macro delay
with its derate, then bypass, decay, increment and saturation), the hash and
FE's spine. SLVT cells are used only where a report shows a path that needs
them, and stay under 28% of the cells at every level.

Power
-----

Partitions use M1 and M2 rails, M5 and M6 straps, and supply pins on M6. The
static drop limit of 3% for each rail is shared as 1% inside a partition and
2% in the top, with 1.5 mW for each SRAM macro.

The top uses M7 straps at a 5.4 um pitch, and M8 and M9 straps 1.6 um wide,
also at 5.4 um, for power only. The M9 straps are the macro's supply pins, and
the chip can join any of them. Over a partition the M7 straps are laid from the
partition's own origin, so that a VSS and VDD pair straddles the middle of its
M6 pins, and every crossing of an M7 strap with an M6 pin has 28 cuts.

The pair is placed there because sign-off's drop analysis draws a partition's
whole current (84.4 mW, about 121 mA, for a ROW) at the middle of each of its
supply pins rather than through the partition's own grid. In run 11 the
nearest M7 strap stood 1.6 um from that point, and the drop of 29.4 mV (4.2%)
was made up of about 10 mV along the M6 pin, 5 mV in the 6-cut M6 to M7 vias,
4 mV along M7 and 11 mV along M8 to the M9 straps 21.6 um apart. On run 11's
routed database with this grid put in its place, the same analysis reads
1.12% on VDD and 1.02% on VSS. These are estimates until a routed top confirms
them. They stay under 2% (1.7% on VDD) if the chip joins the M9 pins only where
its own straps cross them every 43 um.
