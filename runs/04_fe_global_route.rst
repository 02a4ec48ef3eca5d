FE placement and global route
=============================

Runs: ``make LEVEL=asd_fe place report picture route-check`` at commit
0b95d09, with FE's core height set three ways.

.. image:: pictures/asd_fe_place.png

FE places and meets timing at 58% utilization (setup WNS +3.5 ps at SS, 59.2%
placed), but it does not route. The global router ends with::

    M2              ...        95%   ...
    M4              ...        94%   ...
    global_route: overflow 42093, map in build/asd_fe/congestion.png

.. image:: pictures/asd_fe_congestion.png

=================================  ==============  ===============
FE core height                     Overflow        Note
=================================  ==============  ===============
17.82 um (58%, the delivered one)  42,093          M2 95%, M4 94%
19.44 um                           27,739
25.92 um                           647
28.08 um                           140
=================================  ==============  ===============

The overflow is in the middle of the spine (x from 140 to 200 um), where
1,183 nets cross, against the plan's 390 near each end. The plan counted only
the descriptor and flag buses. The rule table is the larger load: its 2,048
value and mask bits are read by the ingress compares at the west end and by
the egress compares at the east end, so they run the length of the spine.

Finding B2 is therefore still open. The fix being tried keeps one copy of the
rule table beside each direction's classifier, written by the same apply, so
that only the configuration bus crosses the middle. A taller FE would also
route, but only at about 35% utilization against the target of 58%.
