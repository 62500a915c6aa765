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
runs 10 extra iterations and allows what overflow remains. It still took 70
minutes, because each time it dropped clock rules it began the 10
iterations again (three rounds, 2 to 3 minutes an iteration).

::

  Layer   Usage     Overflow
  M2      28.94 %   3,751
  M3      34.66 %   4,863
  M4      29.68 %   2,185
  M5      31.71 %   2,343
  M6      16.85 %   1,624
  M7      17.83 %     925
  Total   27.86 %   15,691      wire length 1,223,943 um

The overflow is now in the west region, vertical (5,679 edges: the
crossbar's held data, the lane payload and the response links) and
horizontal (2,759: the lane and request keys), and on nets forced over
the banks (4,172). The clock tree stage added 2,000 clock buffers, 9,573
hold buffers and, here, 658 ties to a west region that routed with no
overflow when placed (slice_bands). The west region needs room for the
tree and the hold repair, or the tree needs fewer hold cells (slice_cts).

Timing on global-route parasitics at SS::

  slice WNS -1,443.1 ps, TNS -314,707 ps, hold -141.8 ps, 57,975 cells, 10,462.2 um2
  u_evict_port          -1,443.1   core reset, detoured by the congestion
  u_fill_distribution   -1,433.1   core reset
  u_miss_port           -1,387.5   core reset
  g_station             -1,109.8   core reset
  u_response_crossbar     -255.5
  u_header_station2       -186.5

check_antennas found nothing, as the kit's LEF has no antenna rules.

Detailed routing did not start. The router of this release takes the
layers from set_routing_layers only (DRT-0509), which route.tcl now does.
A second start then stopped in pin access on every bank::

  [ERROR DRT-0073] No access point for u_bank0/bank_id[0] (fsc_bank).

The pin is 24 nm wide on M5 at x = 81.888 um in the bank. With the bank at
x = 28.836 um it lies half an M5 pitch (48 nm) off the slice's M5 tracks.
The bank origins lie on the site grid (0.054 um) only. They must also lie
on the M5 and M7 track grids, or the bank must put its pins on its own
tracks that the slice shares.

The slice was floorplanned with the 163.73 um abstract of the bank, and the
bank's views (after its tree and final) are now 163.836 um wide, so the
slice must be floorplanned again from the final views in any case.

Not reached: detailed routing, fill, the final database, the SPEF, the GDS
and the full sign-off run.
