.. ============================================================================
.. slice_cts.rst
.. Run record
.. ============================================================================

Slice clock tree: one tree per region
=====================================

The slice's clock tree is built on the placed slice with the bank views from
after the bank's tree (build/bank/cts_views), whose clock pins carry the
bank's insertion delay (210 to 366 ps at SS, 141 to 260 ps at FF). The
builder balances the top's registers against it. The flow then reads the
SDC again with the tree built, repairs setup at SS and hold at FF, and
legalizes the new cells into the fences.

The first tree was one tree over the whole slice. The arrivals of the top's
registers at SS, measured after legalization, were spread as follows::

  Region     p1       p10      median   p90      p99      max (ps)
  west       781.0    797.9    886.1    957.9    1075.1   1158.2
  channels   814.4    840.8    903.9    959.5     970.1    970.8
  east       785.9    801.0    863.6    944.0    1016.1   1056.1
  bank pins  624.2 to 745.6

Sink clustering (the builder's -sink_clustering_enable) made it worse
(west 879 to 1,059 ps between the tenth and ninetieth percentile), and
neither -obstruction_aware nor a 20 um cluster diameter changed it. The
worst paths showed the cause: a leaf buffer of the register tree drove
flops 300 um away through two long-wire buffers (212 and 167 ps of wire).
The builder clusters sinks across a bank, places the cluster's buffer over
the bank, and the legalizer can only move it into the nearest fence.

::

  Endpoint                          Launch (ps)   Capture (ps)   Hold slack at FF
  u_distribution/_1319_/SI          870.0         1444.4 (SS)    -201.2 after repair

With that tree the hold repair found 11,796 failing endpoints at FF,
inserted 3,085 hold cells in chains of up to seven BUFx2, and the
legalizer moved 2,046 cells by up to 91 um (wire length +32%). The slice
ended the stage at -593.8 ps of setup slack and -201.2 ps of hold.

The scan chain was also stitched again, after the tree, leaf by leaf, so
that a hop between two flops stays within one leaf where it can (14,383
flops on 1,396 leaves). Hold failures on SI pins at SS fell to about 300.
Most of the rest were functional D pins (7,527 at SS), so the tree itself
had to change.

Each region's clock pins (flops and clock gates) now hang on one buffer in
the middle of the region, and the builder grows a tree below each buffer
from sinks of one region only. The banks stay on the root. At SS after
legalization::

  Region      p1       p10      median   p90      p99      max (ps)
  west        777.7    788.4    814.7    826.3    830.7    833.1
  channel 1   947.1    949.2    962.8    981.1    984.1    990.0
  channel 2   823.7    824.5    835.6    842.5    844.0    844.1
  channel 3   984.0    985.7    991.5    997.4   1014.3   1017.2
  east        804.5    810.2    823.1    829.4    852.0    856.0
  bank pins   603.8 to 709.4

  Hold at SS before repair     one tree    one tree per region
  D pins failing               7,527       1,104
  SI pins failing              294         118
  worst (ps)                   -347.6      -144.2

Within a region the spread is now 50 to 70 ps. The regions stand up to
200 ps apart, because the builder does not balance the trees of the
region buffers against each other. Channels 1 and 3 are the late ones.
