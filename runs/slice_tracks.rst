.. ============================================================================
.. slice_tracks.rst
.. Run record
.. ============================================================================

Slice on the bank's tracks, with balanced region trees
======================================================

The detailed router had stopped in pin access because the bank origins lay
on the site grid only (``slice_route``). The bank pins lie on the bank's own
tracks, so the origins are now multiples of 1.728 um in x (M5, M7 and site
grids). The north row stands at 189.0 um, on a row and on the M4 grid of the
mirrored south row. The bank is an odd multiple of half the M6 pitch tall,
so M6 has one track pattern over each row. No channel may exceed 12 um, so
the channels are 10.53 um and the west region is 31.10 um wide. The
floorplan stage checks every pin::

  tracks.tcl: 25385 pin shapes checked, 0 off their tracks

Pin access on the globally routed slice of the first run found access
points for all 8,317 pins and 447 unique instance patterns, the bank in both
orientations among them. That check was stopped in its group phase, so it
is not a full detailed-route proof.

After the builder, each region buffer and each bank clock pin is delayed to
the latest group by a chain of buffers, with a bank counted as its pin
arrival plus the middle of its tree delay from its Liberty view. The
medians at SS came within 29 ps (184 ps before), but registers still arrive
between 487 and 1,009 ps, and hold repair inserted 7,076 buffers (4,947 in
the west region). Global route ran without the clock nets' non-default
rule, so the router made one round of extra iterations (5 minutes)::

  Total   27.38 %   13,509      wire length 1,172,326 um
  worst slack max -461.3, tns max -172976.8, worst slack min -37.1

The two runs are compared in the following table. The first used the top
netlist of f12cac1 and the older bank's Liberty, the second the top RTL of
ce2d12f and the Liberty of the bank of ``bank_route``.

=====================  =========  ============  ==========  =========  ==========  =========
Run                    West (um)  Hold buffers  Overflow    WNS (ps)   TNS (ps)    Hold (ps)
=====================  =========  ============  ==========  =========  ==========  =========
first (f12cac1)        25.92      6,838         51,575      -597.7     -457,160    -98.6
second (ce2d12f)       31.10      7,076         13,509      -461.3     -172,977    -37.1
=====================  =========  ============  ==========  =========  ==========  =========

The overflow of the second run lies over bank column 0 (6,327), where nets
are forced across a bank with no free horizontal track, in the west region
(2,402 horizontal) and in the central channel (1,704). After the tree the
worst setup paths start at input ports (the time-base synchronizer at
-424.7 ps, the reset control at -393.8 ps). The header path from station 1
to station 2 reads -125.1 ps through the new bank's Liberty (-411.6 ps
through the older one). Detailed routing was not started, because the
global route still overflows.

Not checked: detailed route, DRC, LVS, SPEF, sign-off, the skew of the port
registers, and the bands of the narrower channels against 70%.
