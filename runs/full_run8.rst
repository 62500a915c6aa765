.. ============================================================================
.. full_run8.rst
.. Run record
.. ============================================================================

Full run 8: the bank of f706920
===============================

1 What was run
==============

``make signoff`` ran from a clean clone at f706920 at 8 threads a stage,
from 07:40. The top-level make was stopped once the bank's views were
under way, so that the slice would not be placed again, since its netlist
equals that of ``full_run7`` apart from source paths. The bank's sign-off,
the slice and the own checks did not run in this run.

2 Bank
======

The figures below are the flow's own reports (worst register setup at SS
on the flow's estimate or extraction).

==============================  ======  ================================
Stage (start)                   Slack   Note
==============================  ======  ================================
Placement (07:44)               -36.1   TNS -9,826.8 ps
Global route (08:04)            -40.7   no overflow
Detailed route (08:12)          n/a     0 violations, 70 min
ECO (09:22)                     -49.6   TNS -7,587.4 ps on its estimate
ECO route (09:26)               n/a     0 violations, 91 min
Second ECO and route (10:59)    n/a     0 violations
Final (11:34)                   -50.1   TNS -8,022.7 ps
==============================  ======  ================================

The views (SS, TT and FF Liberty and the abstract) were written by 11:39.

3 Not run
=========

The bank's sign-off run, its four-state run and scan shift simulation,
the slice's flow on these views, both levels' shift timing, flat timing
and the gate-level latency runs did not run on this layout. The slice of
``full_run7``'s clone reached its ECO on the bank abstract of 74657e4,
after a detailed route that ended with 1 violation.
