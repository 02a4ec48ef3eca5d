ROW placement at 1.04 ns
========================

Run: ``make LEVEL=asd_row place report picture`` at commit 0b95d09, four
threads.

.. image:: pictures/asd_row_place.png

The floorplan follows the plan: six macro columns in MY/R0 pairs facing three
32 um channels (ingress array, egress copy B with the ingress lookup, egress
copy A), and every pin on the south (FE-facing) edge under the channel that
uses it. The core is 153.8 by 79.9 um, wider than the plan's 148 um because
the width is derived from the synthesised area at 53%.

Before repair the worst path was the ingress read-modify-write, from the
macro's read data through bypass, decay and increment into W1::

    repair: before
    worst slack max -101.41
    [INFO RSZ-0051] Resized 38 instances: 1 up, 0 up match, 0 down, 37 VT
    repair: after
    worst slack max 1.20

The macro's 218 ps read delay takes its 10% derate (239.8 ps in the path), and
19 levels of logic follow. Timing repair closes the path with 37 swaps to a
faster threshold voltage and one size-up. The RTL already had the expiry check
moved after the increment (commit 1a57a9b), which takes it off this path.

==========================  ===========  ==========
Figure (SS, ideal clocks)   Before       After
==========================  ===========  ==========
setup WNS                   -101.4 ps    +2.3 ps
setup TNS                   -5,820 ps    0
hold WNS at FF              -10.0 ps     -10.0 ps
SLVT cells                  0            36 (0.2%)
utilization                 53.0%        53.0%
==========================  ===========  ==========

Hold is left for the clock tree stage, which has not been run. The scan enable
net is not buffered yet (its slew is reported far over the limit), because
repair skips a net under case analysis. Not run: clock tree, routing, sign-off
timing with parasitics.
