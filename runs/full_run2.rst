.. ============================================================================
.. full_run2.rst
.. Run record
.. ============================================================================

Third full run: kept select copies, leaf reattachment, route repair
===================================================================

1 Run
=====

Both levels were built from an empty build folder in a clean clone by one
invocation of ``make signoff``, at 8 threads on 11 cores. The clone was made
at 543f125, so the bank is the first one built with its bypass select
copies kept through synthesis (``bank_lc8``). While the bank's stages ran,
the clone was fast-forwarded to ccf66ae (the slice's leaf reattachment,
``slice_leaf``) and then to 6f23311 (the slice's route repair stage,
``slice_reroute``). Both commits change only slice stages, and the sub-make
that runs the slice's stages started after the second one, so every stage
of this run is that of 6f23311. The later commits of this session (the
bench's bypass sweep and the slice ECO's extraction) are not in it.

2 Stage times
=============

The stage times are listed in the following table (minutes, wall clock,
from the start lines that the stages print).

=======================================  =======  =======
Stage                                    Bank     Slice
=======================================  =======  =======
Synthesis (side by side)                 0.9      0.6
Floorplan, macros, taps, grid, pins      1.2      2.6
Placement                                4.4      6.6
Clock tree, repair and scan hold         3.6      9.1
Global route and its repair              4.5      10.2
Detailed route                           30.2     91.1
ECO round 1, extraction to route end     48.8     n/a
ECO round 2, extraction to route end     28.8     n/a
Route repair                             n/a      70.4
Fill, final stage, GDS                   2.0      2.8
Timing views, one session a corner       1.3      n/a
Sign-off run                             15.8     51.7
Scan shift simulation                    1.4      13.5
Flat timing, four sessions, two at once  n/a      15.7
=======================================  =======  =======

The bank reached its views 2 h 6 min after the start and the slice its GDS
at 5 h 19 min. The run ended after 6 h 10 min, with the slice's sign-off
and flat timing failed and every other step passed. The slice's detailed
route took 91 min against 72 in the full run, and the route repair 70 min
(52 at 4 threads in its trial), while trials ran on the other 4 cores.

3 Bank
======

The bank's sign-off ends SIGNOFF OPEN with 25 checks passed, and its scan
shift simulation (7,625 flops) and the four-state run pass::

  fail setup/func/SS: -0.065369 ns (at least 0), oe_ready to u_evict/oe_data[50]$_DFFE_PP_/D; 274 of 16204 endpoints miss
  fail output_setup/func/SS: -0.095586 ns (at least 0), fb_e_data[42] to fb_w_data[42]; 732 of 1510 endpoints miss
  fail slew/func/SS: 184 pins over; worst u_evict/_08936_/C 0.4443 ns (at most 0.32)

The kept copies take the key compare out of the worst paths. The register
setup improves from -89.4 to -65.4 ps and its TNS from 9,043 to 6,347 ps,
and the worst path is now the ``oe_ready`` input to the evict data enables,
which was the worst at global route in ``bank_lc8`` as well. The output
setup and the slew count are worse than in the full run, on the tapped fill
broadcast (``fb_e_data`` to ``fb_w_data``) and on the evict unit's nets. The
results are compared in the following table (SS unless noted).

======================  =======================  =======================
Bank figure             Full run                 This run
======================  =======================  =======================
Setup at placement      -5.4 ps                  -2.9 ps
Setup at global route   -55.5 ps                 -44.9 ps
Register setup, routed  -89.4 ps                 -65.4 ps
Register TNS, routed    -9,043 ps                -6,347 ps
Output setup (TT, FF)   -78.1 ps (-59.2, -47.3)  -95.6 ps (-76.7, -64.8)
Hold                    +7.1 ps                  +6.2 ps
Slew misses             95                       184
IR drop, VDD and VSS    0.53%, 0.62%             0.54%, 0.64%
Mutants                 29 of 30, 19 of 20       28 of 30, 19 of 20
Scan flops              7,529                    7,625
======================  =======================  =======================

The new mutant survivor (8, a bit of the group 3 select copy) was killed
after the run by the bypass sweep of the ``evict`` run (tb/mutants.rst),
which this run's bench did not yet hold.

4 Slice
=======

The slice's sign-off ends SIGNOFF FAIL with 20 checks passed::

  fail setup/func/SS: -0.2717 ns (at least 0), u_request_lanes/lane1_key[104]$_DFF_P_/QN to u_bank3/lk1_key[104]; 1018 of 33262 endpoints miss
  fail hold/func/FF: -0.01439 ns (at least 0), req0_key[91] to u_ingress0/input_entry[178]$_DFF_P_/D; 4 of 33243 endpoints miss
  fail port_skew/func/SS/clk: 0.042789 ns (at most 0.042), u_fill_distribution/input_data[68]$_DFF_P_/CLK at 0.6012, mean 0.644; 13 of 2027 port registers over
  fail shorts: 4 shorts: VDD to net1587 to req1_key[81], req1_wstate[9] to u_response_crossbar/net3033, ...
  fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (5.84, 163.88) in fsc_slice, (5.84, 163.87) in fsc_slice; stock blocks have none
  fail drop/VDD: 4.0251 % (at most 2.25), 28.2 mV at wire4186 (203.85, 177.93)

The leaf reattachment moved 333 register clock pins and put the header
station 2 registers within the port skew limit, but the fill distribution's
input registers now stand 42.8 ps before the mean, 0.8 ps over the limit.
The clock-tree stage had read them at most 12.6 ps early in ``slice_leaf``.
The detailed route left 122 violations, 113 of them at the west edge beside
request port 1, where the release run had its 19 shorts, and the route
repair stage brought them to 33, all in that band. Sign-off finds 4 shorts
and 2 DRC markers there, and the DRC check fails because its pending row
had been removed after the full run. The cells beside the pins filled the
first 10 um of the edge to 91 and 96% after placement, as in the release
run, so the partial blockage of ``slice_edge`` is in the placement stage
since this run. Hold improves from -52.5 to -14.4 ps. Setup falls to
-271.7 ps, because the new bank's tapped feedthroughs and input hold
buffers lengthen the crossings (the placed slice reads -199.7 ps against
-142.9 ps, on the fill broadcast through three banks at 200.5 ps a bank).
The results are compared in the following table (SS unless noted).

========================  ========================  =========================
Slice figure              Full run                  This run
========================  ========================  =========================
Setup at placement        -142.9 ps                 -199.7 ps
Setup at global route     -191.0 ps                 -262.7 ps
Setup, routed (TT, FF)    -252.8 ps (-83.2, -10.5)  -271.7 ps (-135.6, -49.1)
Hold, routed (FF)         -52.5 ps (-50.1)          -1.4 ps (-14.4)
Slew misses               324                       351
Router violations         4                         122, 33 after repair
LVS shorts                1                         4
DRC markers beyond stock  0                         2
IR drop, VDD and VSS      4.02%, 3.66%              4.03%, 3.57%
Port skew                 46.7 ps (42)              42.8 ps (42)
Scan shift simulation     pass                      pass (10 chains)
========================  ========================  =========================

The slice's mutant run keeps survivor 12 (equivalent at the ports) and
finds a new one, 24, a select copy bit of bank 2 (group 0, way 0, entry 3),
which the bench's bypass sweep (bank 0, group 3) does not reach.

5 Flat timing
=============

Flat timing fails in every session. The results are compared in the
following table.

=================================  ================  ==================================
Flat timing                        Full run          This run
=================================  ================  ==================================
func SS, setup into banks 3 and 7  -307.4 ps         -334.9 ps
func SS, setup into bank 0         -180.4 ps         -260.5 ps
func SS, setup into banks 2 and 6  -199.4 ps         -174.3 ps
func SS, setup into bank 4         -123.8 ps         -156.3 ps
func SS, setup out of banks        -43.8 ps          -8.6 ps
func FF, setup into banks          -52.2 ps          -92.6 ps (bank 7)
func, hold between the levels      met               met
func, clock table                  within 15.8 ps    banks 3 and 7 miss (40.4 ps at SS)
shift, clock table                 81 to 96 ps (FF)  62 to 129 ps
=================================  ================  ==================================

The worst path is again a lookup lane into bank 3, now 140.7, 303.9, 44.0
and 200.8 ps of top repeaters and 169.5, 33.7, 21.8 and 27.8 ps of the
bank's input and hold buffers. In func the top's registers at the far end
of banks 3 and 7 stand 39 to 40 ps after the banks' port registers at SS,
against 30 ps at most.

6 Not done
==========

- The slice's ECO is still outside the chain. Its extraction now stands
  apart (``slice_eco_route``), but its route has not been run to the end.
- The placement blockage at the west edge (``slice_edge``) entered the
  flow after this run and has not been routed in a full run.
- The bank's hold repair still works to its input budgets, not to the top's
  crossing delays.
