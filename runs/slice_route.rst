.. ============================================================================
.. slice_route.rst
.. Run record
.. ============================================================================

Slice global route after the clock tree
=======================================

The clocked slice (slice_cts, 56,601 cells, 10,402.1 um2) was routed
globally with make route-slice at 4 threads, with the bank views from after
the bank's tree. The placement came from before the tie repair in the
placement stage, so the global route stage split the shared ties first::

  [INFO RSZ-0042] Inserted 1364 tie TIELOx1_ASAP7_75t_L instances.
  [INFO RSZ-0042] Inserted 15 tie TIEHIx1_ASAP7_75t_L instances.
  fences.tcl: new cells joined by region: west 658 east 652 channel1 12 channel2 9 channel3 9

One TIELO cell had fed 1,287 pins across the slice (the unused shift
inputs at the row ends and the bank identifiers), and the clock tree
stage's report read 13 ns of slew on the station inputs on that net.

With the placement's settings (30 extra iterations, no overflow allowed)
the router did not clear the overflow. It dropped the clock nets'
non-default rule on the congested ones and began another 30 iterations, at
about a minute each, so the run was stopped after 45 minutes. The stage now
runs 10 extra iterations and leaves what overflow remains to the detailed
router. Each iteration took 2 to 3 minutes on this database, against a few
seconds on the placed slice, and the router again started a second round
after dropping the clock rules.

The congestion comes from the cells that the clock tree stage added to the
west region: 2,000 clock buffers, 9,573 hold buffers and 658 ties, on top
of the placed 45,259 cells. The placed slice routed with no overflow
(slice_bands).

Not reached in this run: detailed routing, fill, the final database, the
SPEF and the GDS, and so the full sign-off run.
