.. ============================================================================
.. slice_place_rtl.rst
.. Run record
.. ============================================================================

Slice placed with the timing changes of the top RTL
===================================================

The committed slice flow was run from synthesis through placement on the top
RTL with the reset tree, the registered grants and readies and the crossbar's
delayed grant (runs record ``top_timing``), at commit 927180c. The bank was
read from its trial views of the placement at 72e8940, so every path that
starts or ends in a bank is left out of the placement's repair and report.
The run used 3 threads (make FSC_BUILD=... FLOW_THREADS=3 place-slice), not
the flow's pinned 8, so its figures repeat only at that count.

The first attempt stopped in the placement stage::

  [INFO RSZ-0042] Inserted 722 tie TIELOx1_ASAP7_75t_L instances.
  [ERROR EST-0104] inconsistent parasitics state
  Error: place.tcl, 66 EST-0104

The tie cells placed one per load left the wire estimate stale, and
repair_design refused to run on it. The placement now estimates the wires
again after the tie cells (927180c).

Placed timing at SS, func mode, scan flops swapped, 5% OCV and 25 ps setup
uncertainty, placement parasitics and ideal clocks. Top-level misses between
the top's own registers, by endpoint unit::

  Step                  Unit                  Endpoints   WNS (ps)   TNS (ps)
  electrical repair     u_header_station2     5           -23.0      -57.9
  electrical repair     u_response_crossbar   10          -15.0      -76.4
  setup repair          u_response_crossbar   5           -6.3       -25.5

The run is compared below with the same flow on the RTL before the changes
(run record ``slice_scan_repair``, eeff2fc at 4 threads, which read the bank
through its views after the bank's tree and therefore repaired paths into
the banks too). Its TNS is the sum over the top's own units.

::

  Figure                          eeff2fc      927180c
  WNS, top's own paths (ps)       -183.2       -6.3
  TNS, top's own paths (ps)       -22,244      -25.5
  worst hold, ideal clocks (ps)   n/a          -7.7
  standard cells                  n/a          43,399
  cell area (um2)                 9,274.2      8,682.7
  SLVT cells                      n/a          6 (0.0 %)
  scan flops, chain 8 / chain 9   14,383 / 78  14,583 / 78

The top's own paths are within 7 ps of the 840 ps period, inside the 5% that
the placed trial netlist must meet. Chain 8 holds every clk flop of the top
and is twice as long as a bank's chain (7,497), so it sets the shift time.

Not judged here: paths between the top and the banks, hold with a built
tree, and the FF corner. A first clock-tree stage on the bank's views after
its tree (build only, not a converged result) read -192.6 ps on the fill
broadcast into column 0 (u_bank0/fb_e_data[70]) and -363.7 ps on the
request inputs against the mean clock arrival, with the top's tree still
unbalanced between the regions (latency 584 ps at the miss port against
1,033 ps at the last merge station). Those paths belong to the clock-tree
and flat-timing runs.
