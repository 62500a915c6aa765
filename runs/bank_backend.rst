.. ============================================================================
.. bank_backend.rst
.. Run record
.. ============================================================================

Bank clock tree, repair, routing and GDS
========================================

The bank was taken from the placement of 72e8940 (die 163.84 um, the slice
RTL's region areas at the time) through the back-end stages of back.mk at
8 threads. Each stage saves its database and starts from the one before.

Clock tree
----------

The tree builder puts clock gates and SRAMs on a tree of their own. The
SRAM clock pins are taken off before the tree and driven afterwards from a
node of the ungated tree, three levels above the leaves, through two
BUFx12f of their own (one beside the node, one beside the pin). Two
earlier forms failed::

  SRAM clock                                   SRAM latency   Effect
  pin on the nearest register leaf (80 um)     410 ps         read paths -117 ps
  buffer at the pin, fed from the leaf's feed  406 ps         leaves on that feed 70 ps late
  two buffers from a node 3 levels up          about 300 ps   u_lookup -60 ps before repair

A nearest leaf must also be on the ungated tree. The first version hung
four SRAMs on the gated clock of a pending-key entry, which would have
stopped them whenever that entry was idle.

The clock gates come from synthesis in RVT, the tree in SLVT. A gated
branch balanced at SS then reached its flops 75 ps before the free branch
at FF, and the hold repair inserted 10,379 buffers and stopped at its cap
(RSZ-0060) at -26 ps. With the 35 gates swapped to SLVT before the tree,
the group means of all 36 clock domains (35 gates and the free tree) lie
within 168 to 183 ps at FF and 267 to 310 ps at SS.

Repair
------

repair.tcl reads the constraints again with the tree built, so that port
budgets count from the mean clock arrival, and repairs setup and then hold
at SS and FF together, with a hold margin of 5 ps. scan_hold.tcl repeats the
hold repair in shift mode with scan_en and test_mode free, since a clock
gate held open by test_mode passes no edge in OpenSTA. A first attempt that
freed the test controls in the functional repair timed scan_en to 7,500 SE
pins at 840 ps (TNS -650 ns) and was stopped.

Global route
------------

Over the SRAM wall only M5 and M6 are free, and the wall's 563 feedthrough
pins take every second M6 track. The router's overflow after three rounds::

  Layer adjustment   Overflow   Use
  0.25               25,232     46.7 %
  0.10               4,361      38.3 %
  0.00               578        32.2 %

At 0.25 the stage ran 17 rounds in 13 minutes without converging, and at
0.10 14 rounds in 13 minutes. Both were stopped. At 0 it converged in 14
rounds (5 min 22 s). Most of the overflow
lay over the wall and at the foot of the middle pin channel (x 70 to 100
um, y 90 to 100 um), where the logic of the channels meets the band.

Timing at global route is far from the placement estimate. The clock nets
of some gated branches detour in the congested channels (a pending-key
branch reached 458 ps against about 300), the crossings over the wall
leave M6 for M2 and M3 in the pin channels, and an SRAM write path reads
-322 ps. A repair on the routed estimate (repair_design, then setup) made no
progress in six minutes after its first pass and was stopped, so the stage
now routes and reports only.

Detailed route
--------------

The first full detailed route did not converge::

  Iteration   Violations   Time
  0           57,427       11 min 53 s
  1           34,004       about 9 min
  2           32,969       about 7 min
  3           28,461 at 60 % of the iteration

It was stopped in the fourth iteration. The layout for the views, the GDS
and the sign-off run was then routed with the iteration count limited
(ROUTE_END_ITERATION), and its violations stand.

Results by stage, SS setup and the worse of SS and FF hold, func mode. DRC
is the router's violation count::

  Stage          WNS (ps)   TNS (ps)    Hold (ps)   Overflow   DRC      Cells     Cell area
  3_place         -14.8       -480.3     -7.0        n/a        n/a      46,736    6,819 um2
  4_1_cts        -114.3     -7,133.9    -61.5 SS     n/a        n/a      48,507    7,156 um2
  4_2_repair      -10.1       -372.8     +4.6        n/a        n/a      52,457    7,449 um2
  4_3_scan_hold   n/a         n/a        +5.0 shift  n/a        n/a      52,462    7,450 um2
  5_1_groute     -322.3    -60,507.6    -78.4        0          n/a      52,462    7,450 um2
  6_final        -442.1    -98,406.6    -74.9        n/a        32,969   52,462    7,450 um2

Placement and clock tree are read with the estimate of wires.tcl, global
route with its own wires, and the final layout with parasitics extracted
by OpenRCX. The repair inserted 3,913 hold buffers for 3,054 endpoints,
most of them SI pins of the scan chain and SRAM write data. The final
report counts 139,189 cells with fill and decap.

The final misses, by group (SS)::

  group                        endpoints   WNS (ps)     TNS (ps)
  g_way                              206     -442.1     -17573.8
  u_lookup                            84     -290.1     -15136.6
  mc_e_data                          126     -227.1     -17374.8
  ec_e_data                          185     -165.5      -9148.6
  hd_e                               172     -163.7      -6993.4

Sign-off
--------

The full sign-off run (signoff 1.6d) on this layout took 17 minutes and
passed 18 checks: lock, placement, size, grid, crossings, design, parasitics,
corners, coverage, bench, macros, gatesim, mutants, power (86.5 mW),
exceptions, constrained, sdc and goals. It failed these::

  Check        Figure                                          Cause
  equiv, rtl   7,497 registers differ                          scan not declared
  structure    scan_out driven twice                           tie buffer left by the stitch
  electrical   1,201 slew misses at SS, 143 unbuffered ports   detours, no port buffers
  slack        setup -442.1 ps SS, hold -74.9 ps FF            detours, unfinished route
  clocks       clock slew 307.6 ps at TT (limit 60)            detoured gated branches
  routing      32,969 violations                               route stopped
  drc          1,956 markers in 12 rules (62 windows)          route stopped
  lvs          377 shorts                                      route stopped
  ir           1.24 % VDD, 1.15 % VSS (limit 0.75 %)           sparse M5 and M6 straps
  record       no row in runs/signoff.csv                      not recorded

The first three are flow faults and were fixed. The configuration now lists
the scan as inserted, and equiv and rtl then pass (6 of 6 items each, run
with --only). scan_stitch.tcl removes the tie buffer of scan_out, and
place.tcl buffers every port. Both act at placement and are not in this
layout. The placement with them reads -41.7 ps (TNS -12,854 ps, 48,254
cells, SLVT 17.6 %) and passes check_floorplan.tcl. The port buffers cost
about 27 ps on the wall's crossings. The rest stand on the bank's pending
list. A second full run on the same layout, with the scan declared and the
pending list in place, passed 20 checks and ended SIGNOFF OPEN (open:
structure, routing, ir, drc, lvs, slack, clocks, electrical, record). An
early run on the placement with the fixes passed its five checks.

Hand-off views
--------------

make views-bank-final wrote fsc_bank.lef (all 2,879 signal pins with the
feedthroughs), fsc_bank_SS.lib, fsc_bank_TT.lib and fsc_bank_FF.lib (one
session each, clock port undriven), fsc_bank.v and fsc_bank.spef into
build/bank/views. make views-bank-cts wrote the abstract and SS and FF
views of the tree stage into build/bank/cts_views. Both sets carry the
timing of a layout that misses, so the slice must not be balanced on them.

Not run or not checked: a detailed route to convergence, timing repair on
routed wires, the placement fixes through the back-end stages, flat timing
with the slice, and the GDS's fakeram cells, which are empty (the kit ships
no layout for them).

Next, in order: keep the pin channels for SRAM logic only (soft blockages,
so the channel logic no longer takes the wall's M6), put repeaters of the
wall's crossings in every channel, route the clock before signal nets, then
repeat the route and judge it at global route.
