.. ============================================================================
.. slice_foot.rst
.. Run record
.. ============================================================================

Copy pins at the foot of the bank's logic band
==============================================

1 Cause
=======

The global route of the ``slice_copies`` trial, which ``full_run5`` took on
to its detailed route, ended with congestion. The stage's log gave the
following totals, and the warning that routing finished with congestion.

::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1178678    348477    29.57%      2 /  1 /  891
   M3      1560959    553389    35.45%      1 /  5 / 1872
   M6       850859    177531    20.86%      4 /  0 /  575
   Total   6648863   1896081    28.52%      9 / 13 / 4017

The run records and the run table gave no overflow for that stage, which
was wrong, and the detailed route was started on it. Of the 2,812 gcells in
the congestion report, 2,587 lie over the bank edges on either side of
channel 2 (x = 340 to 400 um), where the top has no capacity, and the rest
lie in channel 2 at y = 152 to 163 and 204 to 213 um. The nets named most
often are the evict station's own nets (1,614), the evict chain (2,172) and
the payload copy's outputs (939).

Channel 2 is 10.53 um wide, so it has 292 M3, 219 M5 and 164 M7 tracks
from south to north, less the straps. In ``full_run3``, which had no
copies, 295 routed wires crossed the channel at y = 205 um (M3 181, M5 107,
M7 7). Of these, 135 were the evict station's own nets and 132 the evict
chain, because the station's register bits gather around its select and
clock gate and each bit runs from its pin to them and back. The copies'
pins stood in the middle of the band, 47.9 to 53.6 um from the bank's
edge (236.9 to 242.6 um in the north row), so every wire of a copy (310
inputs from the central channel and 415 outputs) climbed about 45 um of
the same channel.

2 Fix
=====

The payload, configuration and fill pins of the bank take the lowest 205
slots of the logic band, next to the central channel, and the 200 wall
crossings that the band takes stand above them. The pins stage of the bank
now places them as listed below, in the bank's frame.

====================================  ==================  ==================
Pins                                  Before (um)         After (um)
====================================  ==================  ==================
Payload (``pl_w``, ``pl_e``)          47.9 to 53.6        2.2 to 7.9
Configuration (``cf_w``, ``cf_e``)    45.7 to 47.8        8.0 to 10.0
Fill (``fb_w_*``, ``fb_e_*``)         41.7 to 45.6        10.1 to 14.3
Evict chain (``ec_w``, ``ec_e``)      5.5 to 90.4         17.5 to 90.4
Miss chain (``mc_w``, ``mc_e``)       16.1 to 136.3       28.0 to 136.3
Response links (``rl_w``)             17.2 to 40.7        29.1 to 52.8
====================================  ==================  ==================

A copy in channel 2 then stands at the central channel's mouth, within
about 14 um of the pins that it drives, and its wires no longer share the
channel's height with the evict station.

3 Trials
========

Aligning the channel cells with their pins was tried first. Every cell that
drove only bank pins was moved level with them after global placement, with
its register and the register's data gate. Since every pin of a channel
lies within about 50 um of the central channel, the moved cells filled
channel 2 to 65 to 76% between y = 160 and 210 um, and the global route
overflowed 32,376 gcell edges. That change was dropped.

The new pin plan was tried on the slice from its floorplan (8 threads). The
bank views are those of the ``bank_budgets`` trial, with the pins of the
abstract moved to where the new pins stage places them. Their timing arcs
are unchanged, so the paths into and out of a bank are approximate. The
``slice_copies`` trial ran on ``full_run3``'s bank views. The flow's own
figures at SS are listed in the following table.

==============  ==============  ==============  ===============  ===============
Stage           WNS (ps)        TNS (ns)        Hold (ps)        Cell area (um2)
==============  ==============  ==============  ===============  ===============
Placement       -75.3, -55.7    -8.49, -3.18    n/a              8,873, 8,891
Clock tree      -47.8, -64.0    -2.83, -3.17    -105.8, -121.6   9,557, 9,622
Global route    -29.7, -176.1   -0.13, -7.98    -82.5, -66.7     9,602, 9,681
==============  ==============  ==============  ===============  ===============

The first figure of each pair is this trial's and the second the
``slice_copies`` trial's. The global route of this trial ended with no
overflow, at 1,792,588 units of demand and 1,144,227 um of wire, against
4,017, 1,896,081 and 1,209,264 um for the ``slice_copies`` trial and 0,
1,669,519 and 1,071,859 um for ``full_run3``. Its worst setup paths after
repair are a request key input into the ingress target register (-29.7 ps)
and a response of bank 3 into the crossbar (-28.9 ps). Its worst hold
(-82.5 ps at SS) is again on a request input.

The trial's detailed route (8 threads) counted the router violations after
each pass as listed below, beside ``full_run5`` (the ``slice_copies``
global route) and ``full_run3`` (no copies).

=====  ==============  ==============  ==============
Pass   This trial      ``full_run5``   ``full_run3``
=====  ==============  ==============  ==============
0      28,586          46,993          32,948
1      7,569           14,800          8,625
2      6,417           12,196          7,669
3      656             6,329           414
4      206             5,361           103
5      103             5,174           47
6      98              4,927           42
8      89              4,649           5
11     12              3,810           3
16     3               stopped         n/a
=====  ==============  ==============  ==============

The route ended after 17 passes with 3 violations, at the west edges of
banks 0 and 1 (two M2 and M4 spacings at bank 0's foot, one M6 short at
bank 1), which the route repair stage is there to clear. It took 1 h 57 min
(``full_run3``: 1 h 7 min, 3 violations left) and laid 1,043,578 um of wire
(970,760 um). The first pass took 25 min against 42 in ``full_run5``.

The bank was built from its pins stage with the new plan (4 threads, from
the ``bank_budgets`` trial's databases). Its global route read -39.0 ps
and TNS -1.98 ns after repair, with no overflow, against -26.9 ps and
-1.81 ns for the ``bank_budgets`` trial at 8 threads. Its detailed route
counted 35,111, 11,806, 10,140, 1,981 and 1,040 violations after the first
five passes, against 33,984, 11,032, 9,493, 1,221 and 442, and ended with
none after 28 passes. Its ECO on the route's extraction took the bank from -48.8 ps and
-12.24 ns to -44.3 ps and -7.62 ns (``bank_budgets``: -63.1 ps and -12.11
ns to -52.8 ps and -7.72 ns). Its ECO route was stopped in its sixth pass
(375 violations), so the bank's final figures were not read.

4 Not checked
=============

The slice's timing into and out of the banks comes from views whose arcs
were not rebuilt for the new pins.
