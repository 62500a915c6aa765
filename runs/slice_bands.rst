.. ============================================================================
.. slice_bands.rst
.. Run record
.. ============================================================================

Slice bands: wider central channel and east region, overflow located
=====================================================================

The route of the fenced floorplan (slice_regions) left the central channel
at column 2 at 70.4% and the east region's centre at 70.3%, and 5,055 gcell
edges of overflow on M2 and M6. The floorplan now places the north row on
the 0.192 um grid where the M4 and M6 tracks of the bank pins meet the
slice's, which gives a central channel of 12.00 um, the most that the
specification allows. The core is whole rows, so the die is one row taller
than the two banks and the channel. The east region takes one micron over
its minimum of 12 um, and the west region grows by the rest of the wider
outline.

The run used the synthesized top at eeff2fc, the trial bank views and make
groute-slice at 4 threads, with the top's scan flops and setup repair of
slice_scan_repair in the placement.

::

  Item                 Before            After
  slice die            730.08 x 365.04   732.78 x 366.39 um
  central channel      10.80             12.00 um
  west region          27.16             28.84 um
  east region          12.01             13.03 um
  north row origin     187.92            189.12 um

The central channel gains 42 tracks at each cut (382 to 424) and the east
region 74 (724 to 798).

Overflow
--------

The first route of the new floorplan, with the 5 extra router iterations
used so far, still had 12,415 gcell edges of overflow. The congestion report
places all but 26 of them inside bank outlines, where the abstract leaves no
track on M1 to M6::

  Kind        Where            Edges   Nets
  vertical    bank interior    4,864   scan_in[0..7], scan_out[0..7]
  horizontal  bank interior    6,226   test_mode, counter events, reset and
                                       clock wires (283 edges each, one bank
                                       width)

The vertical overflow is all on M5 (4,912 in the router's summary). The
bank chain ports stood on the north edge above the banks, and the router
took each net down the bank on M5, the layer of both pins, rather than M7.
These ports now stand above the vertical channel next to their column
(channels 1, 2, 3 and 3 for columns 0 to 3), and rst_n, scan_en and
test_mode above the west region. That removed the M5 overflow.

The horizontal overflow (M2, M4 and M6) is on top nets whose straight route
crosses a bank, between a channel and its neighbour or from a north-edge
pin. With 5 iterations the router leaves them there. With 30, which take a
few seconds each, it moves them into the central channel.

::

  Router overflow (gcell edges)   M2      M4      M5      M6      Total
  regions floorplan, 5 iter.      2,298   -       -       2,757   5,055
  new outline, 5 iterations       3,160   2,585   4,912   1,758   12,415
  ports moved, 5 iterations       5,171   1,436   0       1,199   7,806
  ports moved, 30 iterations      0       0       0       0       0

Usage by cut
------------

::

  Cut                           Before    After     Wires / tracks after   Limit 70 %
  central channel, column 0     45.5 %    44.3 %    188 / 424
  central channel, column 1     68.6 %    61.6 %    261 / 424
  central channel, column 2     70.4 %    62.5 %    265 / 424
  central channel, column 3     35.9 %    32.8 %    139 / 424
  channel 1, north row          46.4 %    46.5 %    342 / 735
  channel 1, south row          45.4 %    46.7 %    343 / 735
  channel 2, north row          46.7 %    47.1 %    345 / 733
  channel 2, south row          46.4 %    47.6 %    349 / 733
  channel 3, north row          48.3 %    48.8 %    356 / 730
  channel 3, south row          46.5 %    47.8 %    349 / 730
  channels 1 to 3, centre       0.6-1.0 % 1.0-1.2 %
  west region, north row        49.7 %    55.6 %    968 / 1740
  west region, south row        48.8 %    52.0 %    904 / 1740
  west region, centre           50.7 %    45.0 %    783 / 1740
  east region, north row        43.1 %    39.1 %    312 / 798
  east region, south row        43.5 %    39.3 %    314 / 798
  east region, centre           70.3 %    61.7 %    492 / 798
  feedthrough cuts, own tracks  12.1-14.6 % 12.2-15.2 %

Every band is now below 63%. The central channel carries the two lookup
lanes (264 wires) and keeps about 100 tracks at columns 1 and 2 for the
clock trunk. The west region's rows are more used than before because its
cells now include the scan flops and the setup repair's buffers (8,008 um2
placed, was 6,931).

Not judged here: the route over the banks on M7 against the top's grid, and
detailed routing. The figures rest on the trial abstract of the bank.
