.. ============================================================================
.. full_run.rst
.. Run record
.. ============================================================================

Second full run: both levels from a clean checkout with the bank ECO
====================================================================

1 Run
=====

Both levels were built from an empty build folder in a clean clone at
1f22af6 by one invocation of ``make signoff``, at 8 threads on 11 cores.
It is the first full run with the bank's two ECO rounds in the chain
(``bank_eco3``). The other 4 cores ran the trials ``bank_lc8`` and
``slice_edge`` beside it, so neither change is in this run.

2 Stage times
=============

The stage times are listed in the following table (minutes, wall clock,
from the start lines that the stages print).

=======================================  =======  =======
Stage                                    Bank     Slice
=======================================  =======  =======
Synthesis (side by side)                 0.8      0.6
Floorplan, macros, taps, grid, pins      1.1      2.7
Placement                                4.6      7.0
Clock tree, repair and scan hold         4.9      9.2
Global route and its repair              4.4      10.2
Detailed route                           38.7     71.9
ECO round 1, extraction to route end     34.3     n/a
ECO round 2, extraction to route end     29.6     n/a
Fill, final stage, GDS                   2.2      2.8
Timing views, one session a corner       1.5      n/a
Sign-off run                             17.3     50.4
Scan shift simulation                    1.5      11.6
Flat timing, four sessions, two at once  n/a      15.0
=======================================  =======  =======

The bank reached its views at 00:21, 2 h 2 min after the start, and the
slice its GDS at 02:05. The run ended at 02:56, 4 h 36 min in all, with the slice's sign-off and
flat timing failed and every other step passed.

3 Results
=========

The bank's sign-off gives the figures of ``bank_eco3`` to the tenth of a
picosecond and the same slew count, although that run went at 6 threads:
SIGNOFF OPEN with 25 checks passed, setup -89.4 ps, output setup -78.1 ps
at SS, hold met, 95 slew misses. The scan shift simulation and the
four-state run pass.

The slice's sign-off ends SIGNOFF FAIL with 20 checks passed::

  fail setup/func/SS: -0.25281 ns (at least 0), u_request_lanes/lane1_key[60]$_DFF_P_/QN to u_bank3/lk1_key[60]; 927 of 33262 endpoints miss
  fail hold/func/SS: -0.052495 ns (at least 0), req0_key[81] to u_ingress0/input_entry[131]$_DFF_P_/D; 1 of 33243 endpoints miss
  fail port_skew/func/SS/clk: 0.046705 ns (at most 0.042), u_header_station2/q[234]$_DFF_P_/CLK at 0.6797, mean 0.633; 8 of 2027 port registers over
  fail shorts: 1 shorts: oe_data[1004] to pl_e[629] on M6 at 380.094 241.048 um
  fail drop/VDD: 4.0247 % (at most 2.25), 28.2 mV at u_header_station1/_0603_ (204.363, 26.19)
  fail pending/*: nothing fails under the pending row fsc_slice:drc:*: remove the row

The detailed route converged to 4 violations in 16 passes (128 in the
release run), and none lies at the west edge, although the cells there
stand as dense as before (92 to 100% within 10 um of the edge between 158
and 170 um). The DRC row is removed and the port skew gets a row of its
own. In the release run the header station 2 registers stood 35.6 ps before
the mean of the port registers (q[166] at 588.2 ps against 623.8 ps), and
the tree built on the new bank views puts them 46.7 ps after it. Where in
the tree the change arises was not traced. The slice's hold improves from -103.5
ps on 41 inputs to -52.5 ps on one, and its setup falls from -205.5 to
-252.8 ps on the same lanes, because the bank's views now carry the ECO's
hold buffers at the lane inputs (below). The same views take the slice's
placed setup from -39.7 to -142.9 ps. The other figures are compared
in the following table (SS unless noted).

=====================================  ===============  ===============
Slice figure                           Release run      This run
=====================================  ===============  ===============
Setup, TT and FF                       -48.0 ps, met    -83.2, -10.5 ps
Output setup                           -20.0 ps         -44.3 ps
Hold at FF                             -81.4 ps         -50.1 ps
Slew misses                            335              324
Router violations                      128              4
DRC markers beyond stock               16               0
LVS shorts                             19               1
IR drop, VDD and VSS                   4.29%, 3.93%     4.02%, 3.66%
Port skew                              met              46.7 ps (42)
Mutants, coverage                      as this run      29 of 30, 20 of 20, 100%, 99.78%
=====================================  ===============  ===============


Flat timing fails in every session. In func at SS the clock table holds
(every bank within 15.8 ps of the top's registers), but 9 setup groups
miss, and 6 of them by more than in the release run. The worst path shows
why::

  257.7 1057.3 v wire4439/Y (BUFx16f_ASAP7_75t_R)
  209.5 1312.6 v wire4437/Y (BUFx16f_ASAP7_75t_R)
  189.8 1502.3 v wire4436/Y (BUFx16f_ASAP7_75t_R)
  135.4 1637.7 v u_bank3/hold14073/Y (BUFx2_ASAP7_75t_R)
   31.6 1669.3 v u_bank3/hold11789/Y (BUFx2_ASAP7_75t_R)
   25.4 1694.7 v u_bank3/input9417/Y (BUFx2_ASAP7_75t_L)
   36.1 1730.9 v u_bank3/hold11790/Y (BUFx2_ASAP7_75t_R)
  -307.4   slack (VIOLATED)       (u_request_lanes/lane1_key[60] to u_bank3/lane1_data[60])

The bank's ECO met hold at its inputs against the input delays of the
bank's constraints, with hold buffers that add about 200 ps to the lane
crossings behind the top's long wires. The bank's own sign-off cannot see
this, since its input delays are budgets. The results are compared in the
following table.

=====================================  ===============  ===============
Flat timing                            Release run      This run
=====================================  ===============  ===============
func SS, setup into banks 3 and 7      -245.6 ps        -307.4 ps
func SS, setup into banks 2 and 6      -115.6 ps        -199.4 ps
func SS, setup into bank 0             -73.5 ps         -180.4 ps
func SS, setup into bank 4             -0.9 ps          -123.8 ps
func SS, setup out of banks            -18.6 ps (0)     -43.8 ps (0, 3, 7)
func FF, setup into banks 3 and 7      -21.1 ps         -52.2 ps
func, hold                             met              met
shift, clock table at FF               78 to 92 ps      81 to 96 ps
shift, setup and hold                  met              met
=====================================  ===============  ===============

4 Not done
==========

- The slice's ECO stage is out of the chain, as in the release run.
- The bank's hold repair does not know the top's crossing delays. A bank
  input budget that reflects them, or hold repair at the top on the flat
  paths, has not been tried.
