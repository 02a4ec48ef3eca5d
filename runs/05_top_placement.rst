Top placement on the partitions' views
======================================

Run: ``make place-all`` (top part) at commit 0b95d09.

Its picture was not kept; run 06 shows the top placed again after FE grew.

The die is 333.5 by 208.2 um (1.60:1). FE runs across the full width at
mid-height, ROW0 and ROW1 sit above it and ROW2 and ROW3 below it in MX, so
that every ROW's pins face FE across a plain channel with no rows. The top's
own logic sits in the central region between the ROW columns, 13.8 um wide.

The partitions are timed by Liberty views written from their placed, pre-CTS
databases, one corner a session. Setup WNS at SS is +71.5 ps and TNS 0 over
the top's own paths and the paths into and out of the partitions. Hold with
ideal clocks is -9.9 ps at FF. These figures are estimates, because the
partition views have no clock tree and no extracted parasitics.

Not run: the top's clock tree (H-tree), routing, IR drop, the virtual-clock
checks of the ``ig_*``, ``eg_*`` and ``fl_*`` ports, and flat timing.
