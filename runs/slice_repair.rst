.. ============================================================================
.. slice_repair.rst
.. Run record
.. ============================================================================

Slice sixth run: denser upper grid, port buffers and repair on global routes
============================================================================

1 Cause
=======

The full sign-off run of the fifth run (``slice_signoff``, section 5) left
three groups of misses that the flow itself had caused. No repair ran after
the clock tree, so the routed slice had 684 slew misses at SS, setup of
-248.2 ps on the reset fan-out from the west region to the station of bank
3, and hold of -42.1 ps at FF on the fill rows into bank 7. No port had a
buffer of its own (552 ports met logic directly). The static drop reached
6.75% on VDD and 7.34% on VSS at bank 7 against 2.25%. The IR report put up
to 21 mA into one M9 strap beside a bump::

  M9  115.70 331.59  ->  M9  116.21 331.86    2.118e-02 A

The kit gives M8 and M9 the sheet resistance of M7 (0.401 ohm/sq) and a
width of at most 2 um, and the grid had one 1.6 um pair per bump column on
M9 (50 um) and one pair every 21.6 um on M8.

2 Fix
=====

The sixth run (246a119, RTL a3abfc0) starts again from the floorplan on the
bank's views after its ECO (``bank_eco``), so that the database and the
sign-off read one abstract. It makes four changes.

- Grid: M8 and M9 carry pairs at a 6.4 um pitch, so each 16 um bump lands on
  two or three straps of its net. The sign-off configuration feeds every
  such strap at five points across the pad.
- Placement: every input and output port gets a buffer beside its pin
  (1,009 input and 1,070 output buffers).
- Global route: slew, setup and hold are repaired on global-route
  parasitics, each followed by an incremental route. The repair inserted
  515 buffers on 458 slew violations, resized 310 cells for setup and added
  107 hold buffers to the 1,529 of the clock-tree stage.
- Layer adjustment 0.05 in place of 0.10 (see below).

3 Results
=========

The router saw 7% less original resource on every layer than in the fifth
run, with the same gcell grid, the same tracks and the same grid shapes on
M2 to M7. The cause is not found. Five long nets between regions of the
north row (scan hops, station events and two repeater nets that the repair
laid across a bank) then crossed a bank where no horizontal track is free,
with 1,849 gcell edges of overflow at either adjustment. Every other net
routed. The detailed route ended at 141 violations after 16 iterations, 129
of them on the two repeater nets, shorted to the banks' obstructions and
to the supplies on M6 over banks 0 and 2::

  Number of violations = 29519, 5876, 5018, 614, 355, ... 156, 144, 141

The fifth and sixth runs are compared in the following table, both read by
the flow at SS with its own extraction.

===============================  ==============  ==============
Figure                           Fifth run       Sixth run
===============================  ==============  ==============
Placed WNS (ps)                  -114.8          -65.5
Hold buffers                     1,495           1,636
Global route WNS (ps)            -298.0          -185.3
Global route overflow            0               1,849
Router violations                2               141
Final setup WNS at SS (ps)       -277.7          -181.4
Final setup TNS (ps)             -39,802         -18,459
Final hold WNS (ps)              -35.4           -31.5
Cell area before fill (um2)      9,251           9,214
SLVT share                       4.5%            4.9%
===============================  ==============  ==============

4 Sign-off run
==============

``signoff run signoff/fsc_slice.toml --record`` on the sixth run
(build/signoff_slice_r6, 246a119, with the bank of build/signoff_bank_i)
reported every check in 51 minutes::

  SIGNOFF FAIL fsc_slice (not signed off): 20 passed; failed: macros, drc;
  open: routing, ir, lvs, slack, clocks, electrical, levels

The macros check failed only on its pending row, which is removed, because
the slice now reads the bank's final abstract. The figures are compared
with the fifth run's whole run (build/signoff_slice_r5b) in the following
table.

=============================  ============================  ============================
Figure                         Fifth run (r5b)                Sixth run (r6)
=============================  ============================  ============================
Setup at SS                    -248.2 ps, 491 endpoints      -181.5 ps, 395 endpoints
Hold at FF                     -42.1 ps, 132 endpoints       -31.5 ps, 55 endpoints
Output setup at SS             -49.7 ps                      -47.5 ps
Slew misses at SS              684, worst 795 ps             411, worst 583 ps
Ports without a buffer         552                           1 (scan_out[8])
Clock checks                   slew 270.8 ps at TT, port     slew 233.9 ps at TT, port
                               skew 59.1 ps                  skew met
IR drop, VDD and VSS           6.75% and 7.34%               4.23% and 4.02%
Router violations, shorts      2, 1                          141, 4
LVS shorts                     7                             1
DRC markers beyond stock       0                             19
=============================  ============================  ============================

The worst setup path now leaves bank 7 through the feedthroughs of banks 6
to 4 into the response crossbar. The worst drop moved from bank 7 to the
clock buffers and header station 1 in channel 1 (197.3, 340.5 um), so the
upper grid no longer dominates. All 19 DRC markers and the LVS short lie at
the router's violations. Flat timing ran on this layout in both modes at SS
and FF (bus plan, section 7), and the scan shift simulation passed all 10
chains (883 s).

5 Left open
===========

The two repeater nets (net7745 from channel 1 to the west region and
net7334 from channel 2 to channel 3, both at y 300 to 325 um) need a
route through the central channel. Repeaters placed at the channel's mouth
on each side would give each segment a legal path within its own box, and
the repair must not lay repeaters in a straight line across a bank. The
cause of the lost router resource is not traced. No repair ran on the
detailed routes.
