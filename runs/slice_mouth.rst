.. ============================================================================
.. slice_mouth.rst
.. Run record
.. ============================================================================

Slice global route without overflow at the central channel's mouth
==================================================================

1 Cause
=======

The global route of ``slice_tracks`` left 13,509 overflow, nearly all of it
where the west region meets the central channel (x 17 to 48 um, y 140 to
225 um) and over the corners of banks 0 and 4 beside it. The nets there were
the ingress units' own nets, the request keys and lookup lanes, and
buffers without a unit name. Two causes were found.

- The placer packed the ingress units at the mouth. Rows of the west region
  between y 160 and 200 um were 83% full after placement, and its two ends
  were near 10%.
- Hold repair buffers the input ports, whose delays count from the mean
  clock arrival, so the 5% derates ask about 50 ps at every input register.
  A new buffer joins the fence that it stands in, but one that stood level
  with the central channel stayed unfenced, and the legalizer then moved it
  out of the west fence into the channel's mouth. After the tree 840 hold
  buffers and 117 other new cells stood between x 31 and 45 um there.

Beside these, the slice's tree took 1.47 ns at SS to the registers, so the
derates alone asked for hold buffers on most inputs, and ten extra
iterations of the global router left four long event nets straight across
banks 1 to 3.

2 Fixes
=======

The following changes went into one run (``d83c98b``).

- Global placement at a target density of 0.55 (was 0.70). The west rows
  at the mouth reach 78%.
- A new cell joins the fence that it stands in, and only a cell between two
  banks stays in the central channel (fences.tcl).
- The tree is built of BUFx12f in SLVT with balanced levels, and the 93
  clock gates become ICGx2 in SLVT (were ICGx1 in RVT, 82 ps of slew).
- Hold repair may use the HB delay cells.
- The global route takes 25 extra iterations, and needed 14.

Both runs below start from the same floorplan at ce2d12f with the routed
bank's views. The third run had the first and third fixes only.

==========================  ==============  ==============  ==============
Figure                      slice_tracks    Third run       Fourth run
==========================  ==============  ==============  ==============
Placed WNS (ps)             -370.6          -116.7          -116.7
Group medians at SS (ps)    1,446-1,475     1,114-1,138     1,098-1,124
Register latency (ps)       487 to 1,009    382 to 725      376 to 711
Hold buffers                7,076           4,718           1,533
Global route overflow       13,509          7,294           0
Setup WNS (ps)              -461.3          -424.3          -256.4
Setup TNS (ps)              -172,977        -72,293         -51,713
Hold WNS (ps)               -37.1           -35.3           -25.6
Cell area (um2)             9,804           9,409           9,219
==========================  ==============  ==============  ==============

The fourth run's global route reports::

  Total   6621325   1658740   25.05%   0 / 0 / 0
  worst slack max -256.4, tns max -51712.5, worst slack min -25.6

3 Bands
=======

The placement-stage global route (groute.tcl, 30 iterations) of the fourth
run measures the cuts of the 10.53 um channels against the limit of 70%.

=================================  ===========  ==========================
Cut                                Use          Worst layer
=================================  ===========  ==========================
Central channel, columns 0 to 3    15.5-35.0%   M4 115 of 247 (column 2)
Vertical channels, bank rows       52.1-60.1%   M3 229 of 292 (channel 2)
Vertical channels, centre          1.2-2.5%
Feedthrough cuts                   13.5-16.5%   M6 593 of 2,668
West region                        37.5-54.5%   M3 604 of 864
East region                        38.9-54.3%   M5 198 of 265
=================================  ===========  ==========================

4 Left open
===========

The worst setup paths after the global route are the time-base Gray inputs
(-94.3 ps in the path-delay group), whose input delay carries the mean
clock arrival under a bound that ignores clock latency, the event registers
from the evict port to the station west of bank 3 (-256.4 ps), the lookup
lane to bank 7 (-252.0 ps), and the header bus from station 1 to station 2
(-111.3 ps). None was repaired in this run.
