.. ============================================================================
.. slice_eco_round2.rst
.. Run record
.. ============================================================================

Second slice ECO round on the ECO's route
=========================================

1 Cause
=======

After the slice ECO, full_run4's sign-off still found 140 slew misses at SS
and setup at -247.6 ps, with TNS at -61.4 ns where the ECO had read -12.9
ns on its estimate (slice_eco_chain). A second round of the same ECO on
the first round's route and its own extraction was tried, as the bank's
flow does.

2 Trial
=======

The extraction stage, the ECO (flow/slice/eco.tcl) and the route stage ran
on full_run4's ECO route at 8 threads, outside the chain. The ECO read
setup -247.6 ps, TNS -62.0 ns and hold +3.9 ps on the route's extraction,
found one clock leaf with a port register 42.6 ps early and buffered 10
leaf nets (-35.7 ps after), buffered 195 of 299 nets over the slew limit,
inserted 420 setup buffers and 14 hold buffers and resized 924 cells, and
read setup -247.6 ps, TNS -11.6 ns and hold +8.2 ps on its estimate. The
new hold step found nothing to do. Its route cleared the edited and the
233 scan enable nets and went from 25,008 violations after the first pass
to 15 after the sixteenth, with no stop, in 69 min.

Both routes were extracted by the flow's extraction stage and timed by the
flow's timer in func mode, with the one SPEF for SS and FF, as listed in
the following table. This is the flow's own measure, not sign-off's.

==============================  ===================  ===================
Figure (flow's timer)           First round routed   Second round routed
==============================  ===================  ===================
Setup at SS (ps)                -247.6               -279.7
TNS at SS (ns)                  -62.0                -65.5
Hold (ps)                       +3.9                 +7.3
Pins over the slew limit        187                  194
Router violations               1                    15
==============================  ===================  ===================

3 Result
========

The second round makes setup, TNS, slew and routing worse once routed,
and gains only hold, which already passes. It stays out of the chain. As
in the first round, the repair reads TNS about 50 ns better on its
estimate than its route gives, so the estimate of the nets that it edits
is the cause to trace next, not the number of rounds.
