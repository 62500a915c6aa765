.. ============================================================================
.. slice_eco_route.rst
.. Run record
.. ============================================================================

Slice repair on the routed wires, tried again
=============================================

1 Cause
=======

The slice's ECO stage (``make eco-slice``) is out of the chain since the
release run, because the route of its edited nets routed every net again
with the kept wires in place (717,848 violations a tenth into the first
pass). The slice therefore keeps 324 slew misses and its input hold misses
at sign-off (full run). The stage clears the wires of the edited nets after
the incremental global route, where the usual order clears them before it,
so the order was suspected.

2 Trials
========

Both trials started from the full run's routed slice (1f22af6) at 4
threads. The repair itself gave the same figures in both, read by the stage
on extracted parasitics for the nets it left alone and on estimates for the
nets it edited, as listed in the following table.

==============================  ==============  ==============
Figure (SS unless noted)        Routed          After repair
==============================  ==============  ==============
Setup (ps)                      -252.8          -188.7
TNS (ps)                        -73,794         -11,959
Hold (ps)                       -46.4           +1.7
Nets over the slew limit        580             0
==============================  ==============  ==============

The repair inserted 596 slew buffers, 194 setup buffers and 91 hold
buffers, resized 693 cells (597 of them to a faster threshold voltage) and
moved or changed 1,437 cells in all. The first trial kept the stage's order
and found no wire left to clear on any edited net after the incremental
global route. The second cleared the wires of 1,510 nets before it. Both
routes then assigned tracks to every net and stood at 758,043 and 756,468
violations a tenth into the first pass, against 5,992 in the full run's
first route, and both were stopped there. The route repair stage
(``slice_reroute``), which clears 4 nets of the same routed slice without a
global route, stood at 0 violations at the same point.

3 Cause found
=============

A third trial read the same routed slice, extracted its parasitics in the
session, wrote the database and routed it without any repair. That route
stood at 801,754 violations a tenth into the first pass. The in-session
extraction of the ECO stage is therefore the cause, as the bank's flow
already notes for its own extraction (it drops the router's patches from the
database in memory). The slice's ECO now reads its parasitics from an
extraction stage of its own, which writes the SPEF and never the database.

4 Trial with the separate extraction
====================================

The fourth trial ran the extraction stage, the ECO and its route on the
route repair's database (``slice_reroute``), at 4 threads. The repair gave
the figures of the table above. Its route stood at 3,080 violations a
tenth into the first pass and at 18,217 after it, against 27,953 after the
full run's first route, so the route works again but still routes most of
the slice. It was stopped in its second pass to free the machine for the
next full run's sign-off, so the ECO has no routed or signed-off figure
and stays outside the chain.

