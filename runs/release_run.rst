.. ============================================================================
.. release_run.rst
.. Run record
.. ============================================================================

Release run: both levels from a clean checkout by make signoff
==============================================================

1 Run
=====

Both levels were built from an empty build folder in a clean clone by
``make signoff``, at 8 threads on 11 cores, with the RTL of the freeze and
its later changes (section Open of the project overview). The run went in
three invocations of the same target.

=====  =========  ==============================================================
Part   Commit     What ran
=====  =========  ==============================================================
1      d0bb7fd    both syntheses, the bank to GDS and views, its sign-off and
                  own checks, and the slice from its floorplan to the end of
                  its detailed route
2      65dd3ce    the slice's fill, final stage and GDS, then every sign-off
                  run and own check
3      712510c    every sign-off run and own check again, with nothing rebuilt
=====  =========  ==============================================================

The first invocation was stopped during the slice's detailed route, after
the scripted ECO stage had been tried on the sixth run's route in a
separate folder. Its detailed route of the edited nets routed every net
again with the kept wires in place::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 717848 violations.
      elapsed time = 00:10:25, memory = 18476.32 (MB).

So 65dd3ce takes the fill from the first detailed route and leaves the ECO
stages apart (``make eco-slice``), as the bank's chain already did. The
route itself ran on and wrote its database, and the second invocation went
on from it. The third invocation followed the merge of the test work
(``tb/``) and of the new pending rows, so that the sign-off runs read the
committed testbench and list. Between d0bb7fd and 712510c no input of a
stage that ran changed, so the three parts give the databases that one
invocation at 712510c gives.

2 Stage times
=============

The stage times of the run are listed in the following table (minutes,
wall clock, from the start lines that the stages print).

=======================================  =======  =======
Stage                                    Bank     Slice
=======================================  =======  =======
Synthesis (side by side)                 1.2      0.9
Floorplan, macros, taps, grid, pins      1.6      3.1
Placement                                6.6      8.1
Clock tree and its repair                5.3      7.8
Scan hold repair                         0.9      n/a
Global route and its repair              6.0      11.5
Detailed route                           48.8     97.8
Fill, final stage, GDS                   2.4      3.6
Timing views, one session a corner       1.4      n/a
Sign-off run                             15.3     51.2
Scan shift simulation                    1.5      13.3
Flat timing, four sessions, two at once  n/a      16.1
=======================================  =======  =======

The bank's sign-off, four-state run and scan simulation run beside the
slice's flow, and the slice's sign-off beside its scan simulation and flat
timing, so an uninterrupted run takes about 4 hours 20 minutes. Part 1
lasted 3 h 22 min to the end of the slice's route, and part 2 1 h 7 min.

3 Results
=========

The bank's sign-off run ends SIGNOFF OPEN with 25 checks passed. Routing,
DRC, LVS, IR drop and every function check pass, and setup, output setup,
hold and slew stay open. The worst register path is a pending-key select
copy that drives 55 loads through a BUFx24 and a long wire into the key
compare::

  fail setup/func/SS: -0.081042 ns (at least 0), u_pending_key/g_group[1].group_select[3][1]$_DFF_P_/QN
       to u_lookup/selected_state[16]$_DFF_P_/D; 341 of 16012 endpoints miss

The slice's run ends SIGNOFF OPEN with 21 checks passed, at 712510c. In
the second invocation it had ended SIGNOFF FAIL only because its pending row
for the clocks had nothing left under it. It passes the function,
equivalence, crossing, clock, power and goal checks. Its clock slew now passes at every corner (the sixth run
read 233.9 ps at TT). Slack, electrical, routing, DRC, LVS and IR drop stay
open::

  fail setup/func/SS: -0.20548 ns (at least 0), u_request_lanes/lane0_key[57]$_DFF_P_/QN to u_bank3/lk0_key[57]
  fail hold/func/SS: -0.10352 ns (at least 0), req0_key[41] to u_ingress0/input_entry[91]$_DFF_P_/D
  fail drop/VDD: 4.2859 % (at most 2.25), 30 mV at wire4178 (203.85, 177.93)

The hold misses are at request inputs, whose registers take the clock
later than the reference pin that the input delays count from (694.3
against 581.9 ps at SS in the hold check of the flow's final report). The
router left 128 violations after 16 iterations, 111 of them in a 20 um
square at the west edge beside request port 1, which also hold the 19 LVS
shorts. The drop peaks at the mouth of channel 1, as the grid estimates
of the seventh run predicted.

Flat timing puts every bank within 18.1 ps of the top's registers in
functional mode at SS (within 17 ps at FF), inside the 30 ps that the port
budgets assume. It fails in func at SS on 7 setup groups, the worst into
banks 3 and 7 (-245.6 and -245.0 ps, the lookup lanes of column 3 that the
bus plan finds over their budget), and at FF on 2 (-21.1 ps into bank 3).
Hold passes in functional mode. In shift every bank fails the clock table,
78 to 92 ps after the top's scan neighbours at FF, while setup and hold
pass.

The results are compared with the sixth slice run and the bank of
``bank_closure`` in the following table (SS unless noted).

===================================  ====================  ====================
Figure                               Before                Release run
===================================  ====================  ====================
Bank setup, registers                -59.3 ps              -81.0 ps
Bank output setup                    -52.3 ps              -61.0 ps
Bank hold, FF                        -3.6 ps               -2.6 ps
Bank slew misses                     236                   239
Bank IR drop, VDD and VSS            0.52%, 0.56%          0.53%, 0.62%
Slice setup                          -181.5 ps             -205.5 ps
Slice hold, FF                       -31.5 ps              -81.4 ps
Slice slew misses                    411                   335
Slice router violations              141                   128
Slice DRC markers beyond stock       19                    16
Slice LVS shorts                     1                     19
Slice IR drop, VDD                   4.23%                 4.29%
Slice clock slew                     233.9 ps at TT        passes
Flat timing, func SS setup groups    10                    7
Flat timing, func hold               fails (-48.2 ps FF)   passes
Scan shift, ten chains               pass                  pass
===================================  ====================  ====================

The third invocation (1 h 7 min) read the same databases and gave the same
timing, electrical, layout and drop figures. With the merged test work the
mutant checks caught 29 of 30 and 19 of 20 in the bank (survivors 6 and
102) and 29 of 30 and 20 of 20 in the slice (survivor 12), and coverage is
100% and 100% in the bank and 100% and 99.78% in the slice.

The bank's figures differ from the run of ``bank_closure`` with the same
flow because edd2a32 changed the pending-write assignments, which moved
the synthesized netlist. The bus tables of the bus plan's generated
document come from this run (``make bus-report``), and so do the hand-off
views (``make handoff``).

4 Not done
==========

- No ECO on the routed wires ran at either level. The bank's ECO route
  stopped at the same two scan inputs without access point (DRT-1231) in
  three runs, one of them with a one-site padding of the new cells, and
  once at a third flop after the wires on the first two had been cleared.
  The slice's ECO route cannot close in a stage.
- The slice's grid is that of the sixth run. No grid that both routes and
  meets 2.25% has been found.
- The proposed bank budgets of the bus plan were not applied (bus plan,
  section 5.3).
