.. ============================================================================
.. full_run7.rst
.. Run record
.. ============================================================================

Full run 7: the bank with the scanner mends
===========================================

``full_run7`` is ``make signoff`` from a clean clone, at 8 threads on 8
cores, with the bank RTL of 74657e4 (design review LR-7 to LR-9). It is the
first run of the copies, the resistance-aware routes, the bank budgets, the
foot pins, the fitted estimate and every scanner change together. The
working time ended while the slice was in its flow, so no level reached
sign-off, and the run is to be resumed in its clone.

1 What was run
==============

The clone was made at 1f961f0 with the bank RTL of 74657e4 copied in, and
``make signoff`` started at 00:51. At 03:24, before any sign-off step, the
clone was moved to 74657e4 without touching the RTL files, which then
equalled that commit's, so only the testbench and the documents changed
under the run. At 05:04 it was moved to 0a11a5b for the bank's second ECO
round (section 4). The stages before that round were kept, with their
databases' dates moved past the changed ECO script, whose change does not
reach them. Every flow input (RTL, constraints, flow, scripts, sign-off
configuration) equals 0a11a5b.

2 Stage times
=============

The bank's stage times are listed in the following table (minutes, wall
clock, from the start lines that the stages print).

=========================================  =======
Bank stage                                 Minutes
=========================================  =======
Synthesis to placement start               4.5
Placement                                  8.5
Clock tree, repair, scan hold              8.9
Global route                               9.0
Detailed route                             85.1
Extraction and ECO                         6.0
ECO route                                  80.8
Extraction                                 0.9
Second ECO round (first try)               49.4
Second ECO round and its route (again)     32.1
=========================================  =======

3 Bank
======

The bank's figures at SS in func mode, from the flow's own reports, are
listed in the following table (worst slack and TNS in ps, hold the worst
slack that the stage reports last).

==================================  ========  =========  =======  ========  ==========
Stage                               WNS       TNS        Hold     Overflow  Cell area
==================================  ========  =========  =======  ========  ==========
Placement                           -29.8     -9,490     +12.5    n/a       7,389
Clock tree                          -126.9    -13,213    -40.6    n/a       7,719
Repair                              -30.7     -9,729     +4.0     n/a       8,051
Global route                        -22.6     -933       -18.5    0         8,052
Detailed route, extracted           -61.0     -9,228     -17.2    n/a       n/a
ECO on that extraction              -61.0     -7,663     +8.0     n/a       n/a
ECO route, extracted                -59.2     -8,006     +3.7     n/a       n/a
Second ECO round                    -59.2     -7,988     +8.0     n/a       n/a
==================================  ========  =========  =======  ========  ==========

At placement the worst paths are the bank's ring feedthroughs (``rl_e`` to
``rl_w``, -29.8 ps against the port budgets), as in ``full_run6``. At global
route the worst endpoints are ``own_set``, from the fill unit's turn
register through the choice of the next op, where ``full_run6`` try 4 read
-36.2 ps at the pending-key clock gates. The detailed route passed 36,623,
11,412, 10,600, 1,203, 284, 90, 54, 54, 5 and 0 violations in 10 passes,
and the ECO route 38,060, 11,266, 9,829, 1,123, 313, 125, 34, 27, 10, 8,
7, 6, 6 and 0 in 14 passes. The first ECO round repaired hold but not
setup, which stays about 60 ps short after the route, as in the bank
records before (``bank_budgets``: -59.3 ps).

4 Second ECO round
==================

The second round edited 238 cells and cleared 313 wires. Its route, which
keeps every other wire, stopped in its first attempt at a scan enable pin::

  [ERROR DRT-1231] Pin u_lookup/way_key\[151\]$_DFF_P_/SE does not have access point
  route_retry.tcl: 2 cells at pins without access, 6 wires cleared
  route_retry.tcl: route stopped (DRT-1231), attempt 2

The retry passed 3,748, 4,919, 1,515, 1,294, 1,123 and 1,116 violations
and then held between 1,110 and 1,113 for the rest of its 64 passes, spread
over the whole bank (406 shorts, 266 end-of-line keep-outs, 150 spacing).
The slice's ECO had met the same stop and clears the scan enable wires
before its route, so the bank's second round now does the same (0a11a5b).
The run was stopped, moved to 0a11a5b, and started again from the second
round, with the databases of the first round kept, since the change does
not touch a route that clears every wire. The second round then cleared
425 wires (112 of them scan enable nets) and its route passed 6,232, 810,
376, 30, 9, 9 and 0 violations in 7 passes (28 min), with no stop.

5 Not run
=========

The bank's flow ended at 05:43 with its views, and the slice's flow, the
bank's sign-off run and its own checks then started side by side. The
bank's four-state run and scan shift simulation passed. The slice's
placement started at 05:48, and at 06:30 it was in its clock tree stage.
The slice's flow and the bank's sign-off run, which had
no verdict yet, were still running at the end of the working time,
and the run is to be resumed with ``make signoff`` in its clone, which
keeps every finished stage. The slice's sign-off, its own checks, flat
timing on full databases and the gate-level runs of the final netlists
come from that resumption.
