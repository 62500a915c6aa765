.. ============================================================================
.. slice_copies.rst
.. Run record
.. ============================================================================

Tapped broadcast copies and layer assignment by resistance
===========================================================

1 Cause
=======

The three worst setup paths of ``full_run4``'s slice sign-off at SS cross
three banks in one cycle or run mostly on M2, as listed below.

=======================================================  ========  =====================================
Path                                                     Slack     Delay after the launching register
=======================================================  ========  =====================================
``u_fill_distribution/u_row0_data/q[70]`` to bank 0      -247.6    259, 201 and 201 ps through banks
                                                                   3, 2 and 1
``g_config[1].u_config_row/q[21]`` to bank 7             -238.4    281, 194 and 193 ps through banks
                                                                   4, 5 and 6
``u_request_lanes/lane0_key[57]`` to bank 3              -225.5    three repeater stages of 172 to 185
                                                                   ps, each about 190 um
=======================================================  ========  =====================================

The tapped buses (payload, configuration, fill) pass through each bank in
150 to 260 ps, so three crossings take most of the cycle. The lookup lanes
ran 54% of their length on M2 in the release run (buses as built, section
2), at 29.7 ohm/um against 11.9 on M6, because the slice's global route
assigned layers without regard to resistance. The bank's global route
already does.

2 Fix
=====

- RTL (LC-9, design review section 4). The payload register and each row's
  configuration and fill registers get a copy in channel 2, an instance of
  the kept register module that loads the same value in the same cycle.
  The payload and configuration copies drive column 2 and the fill copies
  column 1, so no broadcast crosses more than one bank before its last tap.
  The fill valid copies fold the unit reset into their input.
- Regions. The copies are fenced into channel 2, and the slice's floorplan
  check counts their flops (100, 66 and 144).
- Global route. The slice's global routes, and the ECO's incremental one,
  assign layers by resistance (``-resistance_aware``).

All 12 bench runs pass on the new RTL (``make bench``). A separate reading
of the change worked six cases (fills to banks 1, 2, 5 and 6 in consecutive
cycles, a fill at the unit reset's edges, lane and payload alignment into
columns 1 and 3, configuration and time base into columns 2 and 3, scan
shift and the four-state start, and every bank input and output of the
chaining) and found no fault in the RTL. It ran a lockstep simulation of the
old and new slice (1,174 cycles, 0 mismatches) and the four-state run. It
found that ``make bus-report`` would stop on the now unread outputs of
columns 1 and 2, which the script now leaves out, and a wrong sentence in
the specification (the payload has one copy for both rows), now corrected.

The floorplan check counts 100, 66 and 144 copy flops on the trial's
placement and passes. On ``full_run3``'s placement, which has no copies, it
reports the three misses and fails.

3 Trials
========

Layer assignment alone was tried on ``full_run3``'s clock-tree database
(8 threads). Its global route moved wire from M2 (27.6% to 22.9% of the
resource) to M6 (13.0% to 24.0%) with no overflow, and the route took 5.1
min against 2.3. After the stage's repair the worst slack was -249.6 ps and
TNS -9.66 ns (``full_run3``: -259.3 ps and -13.94 ns). The endpoints in
banks 3 and 7, the lanes' far banks, fell from 111 and 115 to 23 and 31, and
no lane path stayed among the worst 40.

Both changes were then run from synthesis to global route on
``full_run3``'s bank views (8 threads). The flow's figures at SS are listed
in the following table.

==============  ==================  ==================  =============  =============
Stage           WNS (ps), trial     WNS (ps), run 3     TNS (ns)       Cell area
==============  ==================  ==================  =============  =============
Placement       -55.7               -204.8              -3.18, -3.39   8,891, 8,451
Clock tree      -64.0               -282.0              -3.17, -33.67  9,622, n/a
Global route    -176.1              -259.3              -7.98, -13.94  9,681, n/a
==============  ==================  ==================  =============  =============

After the global route's repair, no path into a bank is among the misses.
The worst groups are the payload copy's input (-176.1 ps, 19 endpoints), the
request inputs of both ingress units (-171.4 and -161.7 ps) and the evict
port (-133.2 ps). Hold reads -66.7 ps at SS on a request input
(``full_run3``: -16.4 ps at FF). The
stage took 44 min against 10.1, 9.6 min of it in the first global route.
That route ended with 4,017 gcell edges of overflow beside and in channel
2, which this record first missed (``slice_foot``).

4 What remains
==============

- The payload copy's input runs from ``u_ingress0/held`` through four
  buffers of its 181-bit select and the head mux, then about 350 um to
  channel 2. The repair left one BUFx24 driving 124 fF to the copy's D pin
  (1,086 ps of slew, 362 ps of wire). The route's length was not read.
- The ingress input registers take the clock 109 ps after the reference
  register of the port budgets at SS on the balanced tree
  (``u_time_base/u_sync/meta[0]`` at 709.1 ps, ``u_ingress0/input_entry[143]``
  at 818.5 ps, read in a fresh session on the trial's clock-tree database).
  Hold then asks for about 100 ps of delay cells on every request input.
  At global route the repair put them on the input nets ahead of the hash
  (``hold10320``, HB4xp67, 174.4 ps at SS on ``req0_key[2]``), which the
  head target register's path through the hash pays for setup, and that
  register takes the clock at 675.6 ps, 88 ps before the reference
  (763.4 ps). Both registers capture the same pins in one cycle, so the
  west region's leaves spread the request port's registers over about
  140 ps.
- The trial's figures rest on ``full_run3``'s bank and its views. The run
  that takes the change through routing and sign-off is ``full_run5``.
