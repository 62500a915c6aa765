.. ============================================================================
.. full_run3.rst
.. Run record
.. ============================================================================

Fourth full run: west-edge blockage, bypass sweep in bank 2
===========================================================

1 Run
=====

Both levels were built from an empty build folder in a clean clone by
``make signoff``, at 8 threads on 11 cores. The clone was made at c40b81c,
so the slice's placement is the first in a full run with the partial
blockage beside the request and response pins (``slice_edge``). While the
bank's stages ran it was fast-forwarded to a98255b, the bench's second
bypass sweep (bank 2, entry 3), which no flow stage reads.

The first invocation stopped after 4 h in the slice's route repair stage,
whose reroute of the 2 nets behind the route's 3 violations stopped on a
scan enable pin without access point (DRT-1231,
``u_ingress0/g_entry[0].entry_data[98]``) in its first pass. At 9277143
the stage retried once and otherwise passed the route on, and the second
invocation reran it: the same pin stopped the first attempt, and the retry,
which cleared the wires of 3 cells, stood at 115 violations after its
first pass and 55 well into its second, so it was stopped after 40 min. At
b14cf82 the stage passes the route on after the first stop, and the third
invocation reran the stage and went on to the end. Each invocation ran the
bank's sign-off and its checks again with no stage rebuilt. No input of a
stage that ran changed between c40b81c and b14cf82 but the route repair
stage's own script and make rule, so every database of this run is that of
b14cf82.

2 Stage times
=============

The stage times are listed in the following table (minutes, wall clock,
from the start lines that the stages print).

=======================================  =======  =======
Stage                                    Bank     Slice
=======================================  =======  =======
Floorplan, macros, taps, grid, pins      1.4      2.5
Placement                                5.6      7.2
Clock tree, repair and scan hold         4.1      7.0
Global route and its repair              5.6      10.1
Detailed route                           37.6     71.2
ECO round 1, extraction to route end     50.3     n/a
ECO round 2, extraction to route end     31.2     n/a
Route repair, last invocation            n/a      13.7
Fill, final stage, GDS                   1.9      about 3
Timing views, one session a corner       1.2      n/a
Sign-off run                             17.5     50.3
Scan shift simulation                    1.5      11.4
Flat timing, four sessions, two at once  n/a      14.0
=======================================  =======  =======

The bank reached its views 2 h 20 min after the start, and the slice
routed at 3 h 58 min. The route repair's first two invocations ended after 9
and 45 min (section 1). The last invocation ran from 15:37 to
16:46. Trials ran on the other 4 cores.

3 Bank
======

The bank's sign-off repeats full_run2 exactly (SIGNOFF OPEN, 25 checks
passed, register setup -65.4 ps, output setup -95.6 ps, hold +6.2 ps, 184
slew misses at SS), as its stages and inputs are the same. Its scan shift
simulation (7,625 flops) and the four-state run pass. The mutant run now
catches 29 of 30 and 19 of 20 (full_run2: 28 and 19), since the bypass
sweep of ``evict`` catches mutant 8. Bank mutants 6 and 102 survive.

4 Slice
=======

The slice's sign-off ends SIGNOFF FAIL with 20 checks passed. It fails
only because three pending rows (DRC, LVS shorts and port skew) no longer
match a miss, and these rows are removed after the run::

  fail setup/func/SS: -0.25971 ns (at least 0), u_fill_distribution/u_row0_data/q[70]$_DFF_P_/QN to u_bank0/fb_e_data[70]; 736 of 33262 endpoints miss
  fail hold/func/FF: -0.017134 ns (at least 0), req0_key[103] to u_ingress0/input_entry[180]$_DFF_P_/D; 34 of 33243 endpoints miss
  fail rules/Metal_Spacing/M4: 3, inst:u_bank3 and oe_data[786] at 554.658 245.364 um, ..., inst:u_bank7 and oe_data[140] at 554.658 130.356 um
  fail drop/VDD: 3.8806 % (at most 2.25), 27.2 mV at wire3949 (203.85, 176.85)
  pass port_skew/func/SS/clk: 0.031906 ns (at most 0.042), u_header_station2/q[234]$_DFF_P_/CLK at 0.5948, mean 0.6267
  pass shorts: 0 shorts

The partial placement blockage at the west edge did what its trial showed.
The detailed route converged to 3 violations (full_run2: 122, 113 of them
at the west edge), none at the edge, and sign-off finds no short and no
DRC marker. The 3 violations are M4 spacing between two top nets and the
obstruction at the pins of banks 3 and 7. The route repair stage could not
reroute those nets (section 1) and passed the route on. Port skew passes
at all corners (31.9 ps at SS), since the fill distribution's input
registers no longer stand early. The worst setup path is now the fill
broadcast into bank 0, and the lookup lanes into bank 3 improve. Hold at
FF is worse at its worst point (-17.1 against -14.4 ps) and misses at more
request inputs (34 against 4). The slice ECO, which repairs those inputs
on its estimate, is out of the chain. The results are compared in the
following table (SS unless noted).

========================  =========================  =========================
Slice figure              full_run2                  This run
========================  =========================  =========================
Setup at placement        -199.7 ps                  -204.8 ps
Setup after the tree      -307.4 ps                  -282.0 ps
Setup at global route     -262.7 ps                  -259.3 ps
Setup, routed (TT, FF)    -271.7 ps (-135.6, -49.1)  -259.7 ps (-98.7, -18.3)
Hold, routed (FF)         -1.4 ps (-14.4)            +2.7 ps (-17.1)
Slew misses               351                        361
Router violations         122, 33 after repair       3
LVS shorts                4                          0
DRC markers beyond stock  2                          0
IR drop, VDD and VSS      4.03%, 3.57%               3.88%, 3.65%
Port skew                 42.8 ps (42)               31.9 ps (42)
Scan shift simulation     pass (10 chains)           pass (10 chains)
Mutants                   28 of 30, 20 of 20         29 of 30, 20 of 20
========================  =========================  =========================

The bench's bypass sweep in bank 2 catches slice mutant 24, and survivor
12 stays (equivalent at the ports). Global routing ended with no overflow.

5 Flat timing
=============

Flat timing fails in func at SS and FF and on the clock table in shift,
and hold between the levels is met in every session. The clock table in
func is now within its 30 ps at every bank (banks 3 and 7 at -20.6 and
-22.3 ps at SS, against about -40 ps in full_run2), so the top's registers
and the far banks' port registers no longer stand apart by more than the
port budgets assume. The results are compared in the following table.

=================================  ==================================  ==================
Flat timing                        full_run2                           This run
=================================  ==================================  ==================
func SS, setup into banks 3 and 7  -334.9 ps                           -276.3 ps
func SS, setup into bank 0         -260.5 ps                           -293.2 ps
func SS, setup into bank 4         -156.3 ps                           -161.0 ps
func SS, setup out of banks        -8.6 ps                             -21.9 ps (bank 3)
func SS, setup misses (groups)     9                                   9
func FF, setup into banks          -92.6 ps (bank 7)                   -62.4 ps (bank 7)
func, hold between the levels      met                                 met
func, clock table                  banks 3 and 7 miss (40.4 ps at SS)  within 22.3 ps
shift, clock table                 62 to 129 ps                        74 to 150 ps
=================================  ==================================  ==================

6 Not done
==========

- The slice's ECO is still outside the chain. Its route stops at pins
  without access point at its third pass (``slice_clock_estimate``), and
  the route repair stage met the same stop on this run's route.
- The 3 router violations at the pins of banks 3 and 7 stay, since the
  route repair could not run.
- The slice's hold misses at the request inputs, its slew misses and its
  IR drop are unchanged in kind.
