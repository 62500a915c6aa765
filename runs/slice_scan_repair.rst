.. ============================================================================
.. slice_scan_repair.rst
.. Run record
.. ============================================================================

Slice placement with top scan chains and setup repair
======================================================

The slice placement now swaps the top's flops to muxed scan flops, stitches
the top's two chains after global placement and repairs setup after the
electrical repair. The swap follows the bank's (DFFHQN to SDFH, scan_en on
SE) and keeps the synchronizer flops plain, so no chain passes through a
synchronizer stage. Each chain holds one clock domain, so no lock-up latch
is needed::

  scan.tcl: 14461 flops swapped, 38 synchronizer flops kept
  scan.tcl: 14383 flops from scan_in[8] to scan_out[8]     (clk)
  scan.tcl: 78 flops from scan_in[9] to scan_out[9]        (hclk)

The clk chain runs region by region from west to east in bands of 5.4 um,
each region walked in the opposite direction to the one before.
scan_in[9:8] and scan_out[9] stand over the west region and scan_out[8]
over the east region. In the first placement they stood anywhere along the
north row, and the hop from scan_in[9] to its first flop was the worst
functional path (-121 ps, 700 um of wire buffers into an SI pin).

check_floorplan.tcl on the placed slice (it listed 14,461 unswapped flops
before)::

  west region utilization 0.575 (cells 5844 um2, rows 10165 um2)
  scan flops 14461, plain flops 0
  check_floorplan.tcl: 2368 checks passed, 0 missed

The unit check now leaves out the resizer's load_slew, hold and clone cells
as it did its wire and rebuffer cells: three load_slew buffers of the fill
distribution stood in the central channel and were counted as misfenced.

Setup repair
------------

The run used the synthesized top at eeff2fc at 4 threads. With the trial
bank views, every path that starts or ends in a bank is cut from repair in
the placement session, because those views carry the bank's unbuilt tree.
The top's own register paths are reported by the unit of the endpoint after
the electrical repair and again after setup repair and legalization
(3_place_units.txt), at SS with placement parasitics and ideal clocks.

::

  Unit                   WNS before (ps)   WNS after (ps)   Endpoints after
  u_evict_port           -689.4            -368.9           184
  u_fill_distribution    -653.0            -352.2            50
  u_miss_port            -498.5            -299.6             3
  u_response_crossbar    -351.8            -144.8           118
  u_ingress1             -328.8            -195.9            15
  g_station              -298.7            -177.4            16
  u_ingress0             -238.5            -157.1            15
  u_distribution         -186.7            -121.8            56
  u_request_lanes        -169.9             -81.3             2
  u_counters              -78.1            -167.8             4
  u_header_station2       -25.4             -25.2             2
  all top paths, TNS     -101,744          -46,253          (ps)

The repair resized 1,500 cells and added 13 buffers, for 41,679 cells and
8,007.5 um2 (SLVT 1.1%). What is left has one main cause. The worst
endpoints of the east region (evict port, fill distribution, miss port) and
of the merge stations all start at the core reset register
(u_reset_control/core_rst) in the west region, which drives every
synchronous reset of the top. The path crosses the slice, about 700 um, in
eleven wire buffers of 25 to 145 ps each. The banks' rows take their reset
through one register stage, the top's east units take it directly, so the
path cannot close by placement. The ingress misses are the read pointer's
loop through the distribution's credit check (slice_constraints).

The same placement with the bank views from after the bank's clock tree
(build/bank/cts_views), in which paths into the banks are timed and
repaired, first read -1,063 ps before repair, on the lookup lanes::

  u_request_lanes/_570_/Y (INVx4_ASAP7_75t_SL)   fanout 8, 137.5 fF
  u_bank3/lk1_key[17] (fsc_bank)                 slew 3394.3, delay 1134.7

The bank views give the bank pins no slew limit, so the electrical repair
saw no fault in a lane net that reaches four banks unbuffered. The scan_en
net read 200 ns of slew at the flops, because case analysis holds it and
repair_design leaves a constant net alone (the bank flow met the same). The
placement now sets the cells' 320 ps as a design limit for the electrical
repair and frees scan_en and test_mode for it, and estimates signal wires
on M3 to M7 in place of the platform's 32 ohm/um. The repair then inserted
4,503 buffers in 2,389 nets.

::

  Run, bank views          Slice WNS (ps)   TNS (ps)    Cells    Cell area (um2)
  trial, cut from repair   -368.9 (top)     -46,253     41,679   8,007.5
  after tree, first        -538.2           -344,125    42,738   8,300.2
  after tree, limits       -183.2           -44,659     45,259   9,274.2

  group (last run)        WNS (ps)   endpoints
  u_evict_port            -183.2     107          core reset
  u_bank4                 -180.9      72
  u_fill_distribution     -178.8      50          core reset
  u_response_crossbar     -153.6     129
  u_miss_port             -144.9       3          core reset
  u_bank0, u_bank3        -144.6      73, 54
  u_ingress0              -115.1      16
  g_station               -109.6      10

Paths into a bank here count from an ideal clock at the bank pin, so they
are not final before the top's tree is built. The tie cells of the bank
identifiers and of the unused shift inputs still fed bank pins across the
slice from nine cells. The placement now gives each load a tie cell of its
own, which has not run yet.
