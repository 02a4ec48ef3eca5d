FE with a rule table beside each classifier
===========================================

Runs: ``make place-all`` and ``make LEVEL=asd_fe route-check`` at commit
7d7a4fc, four threads. The experiments behind the change ran on a scratch
branch with the same flow.

Run 04 left 42,093 tracks of overflow in FE's middle. Counting the nets that
cross x = 161 um on the placed database gave 1,008, with the peak at x = 160
to 200 um. The placer had put all 2,048 rule value and mask flip-flops at
x = 140 to 305 um and both match registers near x = 233 um, because the
ingress compares at the west end and the egress compares at the east end
read the same table. About 330 of the crossing nets were rule bits and their
compare cones and about 190 the readback select.

Three changes followed. FE now keeps one rule table beside each direction's
classifier, both written by the same apply in the same cycle, with
``(* keep *)`` so that synthesis does not merge them. Readback and
``rules_armed`` come from the egress copy, where there is room. The delay line
starts from the key register set beside the record pins. The function at the
ports is unchanged, and all 11 bench runs pass.

.. image:: pictures/asd_fe_place_two_tables.png

.. image:: pictures/asd_fe_congestion_two_tables.png

::

    floorplan: 20022 instances, 4060.9 um2 of cells (7760 flops as scan flops)
    floorplan: core height 22.140 um derived for 58% utilization
    global_route: overflow 0, map in build/asd_fe/congestion.png

=================================  ===========================  ==========================
Figure                             Run 04                       Run 06
=================================  ===========================  ==========================
global route overflow              42,093 tracks                0
M2, M4, M6 use                     95%, 94%, 74%                61%, 63%, 58%
nets across x = 161 um             1,008                        611
FE cells (synthesis)               17,551                       20,022
FE flip-flops                      5,488                        7,760
FE die                             323.1 x 20.0 um              323.1 x 24.3 um
utilization                        59.2%                        58.7%
setup WNS at SS (ideal clocks)     +3.5 ps                      +3.5 ps
top die                            333.5 x 208.2 um             340.4 x 212.5 um (1.60:1)
top setup WNS at SS (estimate)     +71.5 ps                     +2.7 ps
=================================  ===========================  ==========================

.. image:: pictures/asd_top_place.png

A height run on the scratch branch routed FE with a 20.0 um core as well, but
only at 65% utilization. The top's outline widens with FE to stay at 1.6:1,
and the channels stay at 8 um. The top's slack fell because its paths into
and out of FE now include the longer FE views; it is an estimate on pre-CTS
views. Not run: FE detailed routing.
