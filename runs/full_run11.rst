.. ============================================================================
.. full_run11.rst
.. Run record
.. ============================================================================

Full run 11: the lane repeaters at the west mouth, and the evict unit's route
=============================================================================

1 What was run
==============

Runs at 8 threads a stage, two side by side on 15 cores.

- Bank A: ``make signoff-bank-flow synth-slice`` from a clean clone at
  0cc9004 (RTL of 83ff4d8), and ``make views-bank-cts`` on its clock tree.
  Its detailed route was stopped in its seventeenth pass.
- Slice trial: the slice's front end to its placement-stage global route,
  on the trial views of bank A's placement, in a clone at 0cc9004. Its
  placement was then read with the lane repeater step of 727ddbd and of
  a4d5b6a, each followed by legalization and a global route, outside the
  chain.
- Slice C: ``make signoff-slice-route`` in a clone at 17777d5 on bank A's
  clock-tree views (the order of ``make signoff`` since 727ddbd), through
  the global route of the clocked slice. It was stopped as its detailed
  route started, once that route had shown overflow at the mouth.
- Bank D: ``make signoff-bank-flow`` in a clone at 2b75b8b (evict unit
  padding), from bank A's scan database on, and ``make views-bank-cts``.
  Its ECO route was running when this record was written.
- Slice E: ``make signoff-slice-route`` in a clone at 8e6750a (the lane
  repeater step of a4d5b6a) on bank D's clock-tree views, through the
  global route of the clocked slice; its detailed route was running when
  this record was written.

No sign-off ran. The figures are the flow's own reports: worst register
setup and hold at SS (hold the worse of SS and FF at the slice) on the
stage's estimate, the global router's overflow in gcell edges and the
detailed router's violation count.

2 Bank of 83ff4d8 (bank A)
==========================

==============================  ======  ================================
Stage                           Slack   Note
==============================  ======  ================================
Placement                       -30.7   TNS -9,738.6 ps
Clock tree                      -150.5  TNS -16,030.0 ps
Global route                    -20.2   TNS -693.4 ps, hold -15.3 ps, no overflow
Detailed route                  n/a     34 violations after 16 passes
==============================  ======  ================================

The detailed route passed 36,236, 12,440, 10,692, 1,743, 643, 389, 316,
274, 250, 248, 131, 103, 41, 35, 35 and 34 violations, the same counts as
``full_run10``, since the route repeats at one thread count. Uncontended,
passes 14 to 16 took 10.8, 11.6 and 14.3 minutes with 34 to 35
violations, so the route was stopped in its seventeenth pass (2 h 4 min in
all). Its report after the tenth pass puts the markers within a few
microns of x 69 to 73 um and y 31 to 34 um: shorts, metal spacing and
end-of-line spacing on M2 to M4 (131 markers: 35 shorts, 49 Lef58EolKeepOut,
25 metal spacing). Of the 102 cells within x 68 to 74 um and y 30.5 to
34.5 um, 86 belong to the evict unit, mostly AO22, AO221, OR4 and OAI22
cells of its record multiplexers, abutting one another.

2b75b8b gives each AO22, AO221, AO222, OAI22, OR4 and OR5 cell of the
evict unit a site of room on either side at legalization (1,159 cells).
Bank D with it: placement -30.7 ps (TNS -9,739.3 ps), global route with
no overflow, and the detailed route passed the violation counts below,
against bank A's.

=====  =======  =======
Pass   Bank A   Bank D
=====  =======  =======
1      36,236   36,760
2      12,440   12,980
3      10,692   11,373
4      1,743    1,697
5      643      651
6      389      449
7      316      332
8      274      281
9      250      231
10     248      175
11     131      84
12     103      62
13     41       45
14     35       34
15     35       33
16     34       28
17     n/a      22
=====  =======  =======

Bank D's route went on through 22, 19, 19, 16, 16, 6, 6, 6, 6, 6, 4, 4,
3, 3, 2, 2, 2, 2 and ended with 0 violations after its 36th pass (2 h 6.5
min, on 7 cores beside other runs). Its ECO read TNS -8,072.4 ps after
repair on its estimate, and its ECO route started at 37,423 violations
after its first pass; where it ends was not known when this record was
written.

3 Slice west mouth
==================

The lanes' crossings. On the slice trial's placement-stage global route,
518 nets had guides across the mouth (x 31.1 um, between the rows), all
driven from the west region, and 396 of them by a buffer or inverter
whose loads all stood east of the mouth: the repair had split each lane
bit's fan-out near its driver, so most bits crossed the mouth on two
nets. In the column just west of the mouth (x 29.5 um) 481 nets had
guides, 139 of them on M6.

==========================================  ============  ==========  ========
Lane repeater step                          Nets, 29.5um  Overflow    WNS (ps)
==========================================  ============  ==========  ========
none (placement as built)                   481           0           -75.3
at the mouth (727ddbd), 507 moved           410           0           -75.3
at the loads' mean x (a4d5b6a), 507 moved   402           0           -170.1
==========================================  ============  ==========  ========

The slack is the placement estimate after the step and its legalization,
before any repair.

Slice C (17777d5: repeaters at the mouth, and the step again once every
cell has its fence) placed at -75.3 ps (TNS -5,376.7 ps) with 509 and 2
repeaters moved, and the own check of 0cf4786 found none left (on the
placement of the slice trial it found 388 and failed). Its clock tree read
-128.6 ps and hold -101.4 ps. The global route of the clocked slice
overflowed 33 gcell edges (439 in all), every one between x 30 and 40 um
and y 170 and 190 um, each one over its horizontal capacity of about 28,
on lane nets and the moved repeaters' nets: the 511 repeaters stood packed
in the channel just east of the mouth. After its repair the stage read
-52.5 ps (TNS -307.5 ps) and hold -82.4 ps. a4d5b6a therefore places each
moved repeater at the mean x of its loads within the channel under banks 0
and 4.

Slice E (8e6750a, repeaters at the mean x of their loads) on bank D's
clock-tree views: placement -136.3 ps (TNS -9,904.9 ps) with 509 and 2
repeaters moved, clock tree -252.8 ps (TNS -7,705.0 ps), and the global
route of the clocked slice with no overflow, reading -35.0 ps (TNS -124.0
ps) and hold -78.5 ps after its repair (the ECO repairs hold on the
route). Its detailed route had not ended when this record was written.

4 Not run
=========

- No bank view, bank sign-off, four-state run or bank scan shift
  simulation of 83ff4d8 or later: bank A was stopped in its route, and
  bank D had not finished its ECO route.
- No finished slice detailed route with the lane repeater step, and no
  slice ECO, sign-off, scan shift simulation, flat timing on full
  databases or gate-level run of the final netlists.
- ``make signoff`` in its new order (the slice placed and routed on the
  bank's clock-tree views while the bank routes) has not run end to end.
