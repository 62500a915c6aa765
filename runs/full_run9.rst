.. ============================================================================
.. full_run9.rst
.. Run record
.. ============================================================================

Full run 9: the bank of 0d376ec signed off, and the slice's new ECO
===================================================================

1 What was run
==============

Two runs ran side by side, each at 8 threads a stage on 8 cores.

- ``full_run9``: ``make signoff`` from a clean clone at 0d376ec, from
  14:32. The clone's ``flow/slice/eco.tcl`` was replaced by that of
  8db36b8 at 18:12, before the slice's ECO stage had started, and no
  other file changed. The bank's flow, its sign-off run, its four-state
  run and its scan shift simulation ran. The slice's flow started at
  16:43 on the bank's final views and was in its detailed route when this
  record was written, so no sign-off of the slice comes from this run.
- ``full_run9`` slice trial: the slice alone, in a second clone at 0d376ec
  with the ECO of 8db36b8, on the bank of ``full_run9``: its trial views
  (from the placed bank) from the floorplan to the global route before
  the tree, and its clock-tree views (one session a corner, from the
  bank's clock-tree database) from the clock tree on. Section 5 gives
  what was read on it.

The slice sign-off figures of 0d376ec in section 4 are those of a
``make signoff`` of 0d376ec from a clean checkout, as its sign-off report
gave them. That run's databases were not read here.

2 Bank
======

The bank's figures below are the flow's own reports (worst register setup
at SS on the flow's estimate or extraction). They equal those of
``full_run8`` (f706920), whose bank RTL, flow and constraints are the same.

==============================  ======  ================================
Stage (start)                   Slack   Note
==============================  ======  ================================
Placement (14:35)               -36.1   TNS -9,826.8 ps
Global route (14:47)            -40.7   no overflow
Detailed route (14:52)          n/a     0 violations, 38 min
ECO (15:30)                     -49.6   TNS -7,587.4 ps on its estimate
ECO route (15:33)               n/a     0 violations, 45 min
Second ECO and route (16:18)    -50.2   0 violations, 18 min
Final (16:38)                   -50.1   TNS -8,022.7 ps, hold +6.7 ps
==============================  ======  ================================

3 Bank sign-off
===============

The bank's sign-off run (16:43 to 17:18) ended::

  SIGNOFF FAIL fsc_bank (not signed off): 25 passed; failed: electrical; open: slack
  fail pending/slew/*: nothing fails under the pending row fsc_bank:electrical:slew/*: remove the row
  fail output_setup/func/SS: -0.050108 ns (at least 0), rl_e[127] to rl_w[227]; 536 of 1510 endpoints miss, by 7.941 ns in all
  fail setup/func/SS: -0.015795 ns (at least 0), oe_ready to u_evict/oe_data[127]$_DFFE_PP_/D; 30 of 16228 endpoints miss, by 0.1092 ns in all
  fail output_setup/func/TT: -0.030086 ns (at least 0), rl_e[127] to rl_w[227]; 107 of 1510 endpoints miss, by 0.6561 ns in all
  fail output_setup/func/FF: -0.01712 ns (at least 0), rl_e[127] to rl_w[227]; 12 of 1510 endpoints miss, by 0.0596 ns in all

Slew passes at every corner, so its pending row is removed, and the setup
and output setup rows carry these figures. Hold is met (+6.8 ps). The
four-state run and the bank's scan shift simulation pass.

4 Slice sign-off of 0d376ec
===========================

The slice sign-off of the ``make signoff`` of 0d376ec from a clean
checkout failed on these items, which no pending row covered::

  fsc_slice:electrical:slew/shift/SS: 199 pins over; worst wire5317/A 0.4671 ns (at most 0.32), wire5177/A 0.4589 ns (at most 0.32)
  fsc_slice:electrical:slew/shift/TT: 151 pins over; worst wire5317/A 0.4623 ns (at most 0.32), wire5177/A 0.4554 ns (at most 0.32)
  fsc_slice:electrical:slew/shift/FF: 144 pins over; worst wire5317/A 0.462 ns (at most 0.32), wire5177/A 0.456 ns (at most 0.32)
  fsc_slice:slack:output_setup/func/SS: -0.002783 ns (at least 0), u_bank4/scan_out to scan_out[4]; 1 of 1070 endpoints miss, by 0.002783 ns in all
  fsc_slice:slack:hold/func/SS: -0.10306 ns (at least 0), req0_key[0] to u_ingress0/input_entry[50]$_DFF_P_/D; 33 of 33863 endpoints miss, by 2.975 ns in all
  fsc_slice:slack:hold/func/TT: -0.084309 ns (at least 0), req0_key[0] to u_ingress0/input_entry[50]$_DFF_P_/D; 35 of 33863 endpoints miss, by 2.452 ns in all
  fsc_slice:slack: 4 more items fail
  fsc_slice:lvs:shorts: 13 shorts: net11370 to u_request_lanes/_072_, lane_payload[34] to u_request_lanes/_063_, ...
  fsc_slice:routing:rules/Lef58CutSpacingTable/V3: 2, lane0_key[24] and net11190 at 30.825 188.844 um, ...
  fsc_slice:routing:rules/Lef58CutSpacingTable/V4: 1, lane0_set[6] and lane_payload[65] at 30.468 188.508 um
  fsc_slice:routing:rules/Lef58EolKeepOut/M2: 3, lane0_key[61] and u_request_lanes/_073_ at 30.879 187.866 um, ...
  fsc_slice:routing: 18 more items fail

The four further slack items and the 18 further routing items were not
given in that report's summary, and are not known here.

The shorts and the rule items given stand within 0.5 um of one place: the
west mouth of the central channel, beside the south-west corner of bank 0
(x 30.5 to 30.9 um, y 187.9 to 188.8 um; bank 0 starts at x 31.0 and y
189.0 um), on the request lanes' nets.

Hold. On the slice trial's clock-tree database the request input
registers missed hold by up to 112.7 ps at SS and 99.0 ps at FF
(``u_ingress0/input_entry[122]``, placement estimate) with 336 to 345 ps of
setup slack at their data pins. Their input buffer also feeds the key
hash, whose setup slack bounds the buffer's, and the ECO's hold repair by
cell input left the register's own data pin out, so it found no input to
delay on those paths.

Output setup. In func mode a chain port's budget is 30% of the period. The
bank's ``scan_out`` takes 636 ps from its clock pin at 23 fF in the bank's
SS view and 580 ps at 1.4 fF, and it drove the whole wire to the first
repeater.

5 Slice trial
=============

The trial's figures are the flow's own reports (worst register setup and
hold at SS and FF in func mode).

==============================  ========  =========  ========  ==================
Stage                           WNS (ps)  TNS (ps)   Hold      Violations
==============================  ========  =========  ========  ==================
Placement                       -75.3     -4,754.6   +11.9     n/a
Clock tree                      -66.6     -2,879.6   -102.9    n/a
Global route                    -46.2     -658.8     -87.0     n/a
Detailed route                  n/a       n/a        n/a       3
Route repair                    n/a       n/a        n/a       2
ECO, on the route's extraction  -184.8    -35,015.5  -86.6     n/a
ECO, repaired (estimate)        -40.2     -394.7     +10.0     n/a
==============================  ========  =========  ========  ==================

The detailed route passed 28,785, 7,381, 6,177, 394, 128, 108, 99, 84, 84,
7, 7, 4, 4, 4, 4 and 3 violations in 16 passes. Two of the 3 are M2 and
M4 spacing between ``lane0_key[117]`` and ``lane0_key[88]`` and bank 0's
obstruction at (31.1, 189.5) and (31.1, 190.9) um, at the mouth of
section 4, and the third a short on M6 at bank 1's east edge. The route
repair cleared those 3 nets and the 237 scan enable nets and ended with
the 2 at the mouth.

The new steps of the ECO (8db36b8) read as follows.

- Hold by cell input: 138 endpoints under 10 ps in func mode got 158 cells
  (63 of them HB4xp67), and 7 in shift mode got 8 (6 HB4xp67), with none
  left. The stock hold repair ahead of it had found 166 endpoints in func
  mode and 42 in shift mode, and inserted 3 and 1 cells. On the clock-tree database (placement
  estimate), the same step took hold from -112.7 to -26.4 ps with setup
  unchanged at -59.9 ps; what stayed under 0 there were the target and
  evict registers whose setup slack leaves no room (``input_target[3]``
  -21.0 ps at FF with 31.7 ps of setup slack, ``u_evict_port/turn`` -26.4
  ps with -3.0 ps).
- Bank scan outputs: after the buffers the chain ports read from -0.6 ps
  (``scan_out[1]``) to +33.5 ps at SS in func mode on the route's
  extraction, before the setup repair. On the global route's estimate the
  buffers took ``scan_out[4]`` from -15.8 to +5.2 ps.
- Slew: the stock repair found 661 slew misses and inserted 696 buffers in
  659 nets.

The ECO's route (from 18:08) passed 40,253, 3,222, 2,285, 1,076, 663, 572,
483, 462, 378, 378 and 330 violations in its first 11 passes, the first
pass taking 36 min and the later ones 2 to 7 min. It was still running
when this record was written, so where its violations stand was not read.

6 Not run
=========

The slice of ``full_run9`` had not reached its ECO when this record was
written, and the slice trial had not finished its ECO route; the trial's
layout was not checked against the bank's final views. Neither slice
was signed off, so no sign-off figure of the slice with the new ECO
exists, and flat timing, the slice's scan shift simulation and the
gate-level runs did not run on this layout.
