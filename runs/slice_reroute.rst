.. ============================================================================
.. slice_reroute.rst
.. Run record
.. ============================================================================

Slice nets in violation routed again
====================================

1 Cause
=======

The full run's slice (1f22af6) ended its detailed route after 16
iterations with 4 violations, and sign-off's LVS found the short among
them::

  Short          net:oe_data\[1004\] net:pl_e\[629\]   (380.005, 241.032) on M6
  Short          inst:u_bank2 net:oe_data\[1004\]      (380.160, 241.032) on M6
  Metal Spacing  inst:u_bank3 net:oe_data\[894\]       (554.627, 228.168) on M4
  Metal Spacing  inst:u_bank7 net:oe_data\[137\]       (554.627, 135.048) on M4

The router's later iterations had left the count at 4 (16 iterations in
all). Why these wires stayed was not traced.

2 Fix
=====

A stage after the detailed route reads the router's report, clears the
wires of every net it names, and routes again with every other wire in
place, up to 16 iterations. A route that ends with no violation is passed
on unchanged. The fill stage now takes this stage's database.

3 Results
=========

The trial ran the stage alone on the full run's routed slice, at 4 threads.
The results are listed in the following table (router's counts).

=================================  ==========  ==========
Figure                             Full run    Rerouted
=================================  ==========  ==========
Violations                         4           1
Shorts                             2           0
Violations after iteration 0       n/a         10
Violations after iteration 3       n/a         1
Time (minutes, 4 threads)          n/a         52
Peak memory (GB)                   n/a         16.3
=================================  ==========  ==========

The violation left is M4 spacing between bank 3's east edge and
``oe_data[894]`` (554.627, 237.288 um), where the wire reaches the bank's
pin beside the abstract's blocked outline. The first iterations sweep the
whole slice, so the stage costs about as long as a third of the first
route. Sign-off was not run on the trial's database. The next full run
uses the stage.
