.. ============================================================================
.. bank_crossings.rst
.. Run record
.. ============================================================================

Bank setup at SS: the key compare's trees and the feedthrough crossings
=======================================================================

1 Cause
=======

The bank built from synthesis on the budgets of ``bank_budgets`` signed off
with -59.3 ps on registers (94 ends) and -52.9 ps on outputs (622 ends) at
SS, and 110 pins over the slew limit. The paths fall in two classes.

Register paths. 50 of the 52 misses into ``u_lookup`` start at one
register, ``read_key[74]``, whose buffer drives 18 loads: the key compare
XORs of the four ways under the SRAM wall (y 77 to 87 um) and the evict
compare in the band (y 26 to 40 um). Its inverter and buffer stand at the
band's foot (y 15 um), so the tree runs 66 um up and across the bank. The
route put 49 um of it on M2 and 36 um on M3, and the far XOR inputs
reached 446 ps of slew against the limit of 320 ps (sign-off, SS)::

  Fanout   Cap   Slew  Delay   Time   Description
      18  53.0   16.7   36.6  406.6 v wire13511/Y (BUFx16f_ASAP7_75t_R)
                446.6  148.8  555.4 v u_lookup/_07509_/A (XOR2x2_ASAP7_75t_SL)
       1   1.1   35.4   97.1  652.5 v u_lookup/_07509_/Y (XOR2x2_ASAP7_75t_SL)

The first ECO placed ``wire13511`` near the driver, 66 um below the
XORs, because the repair saw the tree on Steiner wires at about 28 ohm/um
vertical where the routed bank extracts at 51 ohm/um (wire RC estimates
against extraction, section 3). The same tree read 71 ps and 214 ps of
slew at global route, 95 ps and 286 ps on the first route and 149 ps and
446 ps after the ECO's route, so the global route gave read_key[74] +89 ps
and sign-off -59.3 ps. The capture registers (``selected_state``) were
clocked 28 ps before ``read_key`` and 41 ps before the SRAMs, while their
own paths onward kept 154 ps. The path from the SRAM read itself met by
20.5 ps.

Output paths. Every feedthrough had one BUFx12f at each pin and the whole
crossing in between, about 160 um in the band. On the worst, the crossing
took 178 ps against the 125 ps that the feedthrough budgets leave::

  Fanout   Cap   Slew  Delay   Time   Description
       1  51.3   13.1   24.4  638.5 v _7969_/Y (BUFx12f_ASAP7_75t_L)
                269.6   88.9  727.4 v output10029/A (BUFx12f_ASAP7_75t_L)
       1   6.4   22.2   56.6  784.1 v output10029/Y (BUFx12f_ASAP7_75t_L)

The route ran 156 um on M6 and 39 um on M5, and the global route had
estimated the wire at 53 ps with 161 ps of slew on 43.7 fF. The long
crossings are where the global-route estimate is furthest from the
extraction, because the delay is the wire's and grows with its square.

2 Changes
=========

The changes tried are listed in the following table. The fitted estimate,
the slew margins, the ECO's guides and the late ``selected_state`` leaves
are in the flow (trial C in section 3). The mid-bank repeaters and the
SLVT crossings are not, because no trial routed with them.

=================================================  ================
Change                                             Script
=================================================  ================
A BUFx12f at mid-bank on each of the 887 pure      feedthrough.tcl
feedthroughs, dont-touch, on the pins' row
Steiner wires at the fitted 20.9 and 51.2 ohm/um,  wires.tcl,
slew margin of 20% after placement and the clock   place.tcl,
tree and 25% in the ECO, ECO guides assigned by    repair.tcl,
resistance                                         eco.tcl
One BUFx4 between each leaf and its                cts.tcl
``selected_state`` registers (10 leaves)
The three buffers of each feedthrough in SLVT      feedthrough.tcl
Mid-bank repeaters six cell widths apart, odd      feedthrough.tcl
rows offset by half
=================================================  ================

No port budget, exception or RTL changed. The SLVT cells raise the share
from 16.6% to 21.4% at global route, against 25% allowed.

3 Trials
========

Both trials ran from the baseline's scan-stitched database (2_6_scan.odb)
through the flow's stage scripts in a build folder of their own, at 6
threads, so their placement differs in detail from the baseline's 8-thread
run even where a script did not change. Trial A had the first three
changes. Trial B had all five. The figures at global route are the flow's
own report of each stage (groute.tcl), which reads the baseline as -26.9 ps.

==============================================  ===========  ===========  ===========
Item, global route at SS                        Baseline     Trial A      Trial B
==============================================  ===========  ===========  ===========
Worst setup slack (ps)                          -26.9        -19.7        -20.8
Total negative slack (ns)                       -1.81        -1.05        -0.23
Setup ends missing                              277          345          42
``u_lookup`` ends (worst, ps)                   50 (-24.5)   0            0
Response link ends (worst, ps)                  88 (-10.2)   201 (-7.8)   0
Pure feedthrough ends (worst, ps)               176 (-10.2)  307 (-7.8)   8 (-3.3)
Hold, worst at SS and FF (ps)                   +0.1         -13.7        -13.3
Pins over the slew limit (estimate)             25           0            0
Overflow                                        0            0            0
Standard cells                                  52,952       55,604       55,621
==============================================  ===========  ===========  ===========

The worst setup path at global route in trial B is a clock gate enable of
``u_pending_key`` from ``u_lookup/victim_way[0]`` (-20.8 ps). The hold
misses of both trials are scan inputs of ``u_miss`` (``om_data[53]/SI``
at FF), which the ECO's hold repair covers and the baseline's ECO
repaired from -9.6 ps.

Trial A's mid-bank repeaters stood side by side, about four to a row.
Its detailed route stood at 38,295 violations after the first pass and
3,179 after the seventh (baseline 33,984 and 110). After the sixth pass
3,173 of its 3,485 violations stood at x 70 to 90 um and y 10 to 40 um, and
it was stopped. Trial B spreads them. Its route is listed beside the
baseline's in the following table (violations after each pass).

=====================  ========  =======  =======  =======  =======  =======
Route                  1st       4th      6th      9th      11th     13th
=====================  ========  =======  =======  =======  =======  =======
Baseline               33,984    1,221    273      28       9        3
Trial B                37,847    3,290    1,583    952      603      420
=====================  ========  =======  =======  =======  =======  =======

Trial B's route was stopped in its fourteenth pass after 89 minutes,
because it would not have finished in the time set for the trial. After
its sixth pass 1,219 of its 1,583 violations stood at x 70 to 90 um and y
10 to 40 um, and 262 more at x 80 to 90 um and y 70 to 80 um.

Trial C took the fitted estimate, the slew margins, the ECO's guides and
the late leaves without the repeaters and the SLVT crossings, on the bank
with its copy pins at the foot of the band (``slice_foot``), from that
bank's scan-stitched database at 6 threads. The bank with the foot pins
alone, at 4 threads, is beside it. Both figures are the flow's own report.

==============================================  =============  =============
Item, global route at SS                        Foot pins      Trial C
==============================================  =============  =============
Worst setup slack (ps)                          -39.0          -12.1
Total negative slack (ns)                       -1.98          -0.52
Hold, worst at SS and FF (ps)                   -2.4           -13.2
Overflow                                        0              0
==============================================  =============  =============

Trial C's detailed route counted 34,194, 11,045, 9,311 and 1,126
violations after its first four passes, against the baseline's 33,984,
11,032, 9,493 and 1,221, and ended with none after 13 passes (baseline 22)
in 56 minutes. On the route's extraction it read -46.5 ps and -9.88 ns
(foot pins alone -48.8 ps and -12.24 ns, baseline -63.1 ps and -12.11 ns),
so the global route still read it about 34 ps optimistic. The first ECO
took it to -43.0 ps and -7.61 ns on its own estimate (foot pins alone
-44.3 ps and -7.62 ns). The ECO route, the second ECO round and sign-off
were not run.

4 Not run or open
=================

- Trial B's detailed route was still converging when the run was stopped
  (section 3 gives its last count). Trial C routed and ran its first ECO,
  but its ECO route, second round, fill, final views and sign-off were not
  run, so no signed-off figure exists for these changes.
- The middle of the band (x 70 to 90 um, y 10 to 40 um) held 142 of the
  baseline route's 273 violations after its fifth pass as well, so the
  mid-bank repeaters stand on the bank's most crowded spot. Moving them
  off it, for example to the two sides of the lookup compare, is the next
  trial.
- The late ``selected_state`` leaves were read on estimates only. Their
  hold after the route and the slack of their paths onward after the ECO
  were not read.
- The global-route hold misses (-13.3 ps at FF on scan inputs) were left
  to the ECO, which did not run.
- The trials ran at 6 threads, and no 6-thread rerun of the baseline was
  made, so part of each difference may come from the thread count.
- The slice was not timed against this bank, and the bus plan's
  feedthrough crossing figures (section 5.2) were not measured again.
