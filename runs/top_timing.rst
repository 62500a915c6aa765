.. ============================================================================
.. top_timing.rst
.. Run record
.. ============================================================================

Top-level timing of the slice: reset tree, grant loops and registered readies
=============================================================================

The top's own paths were read on the placed slice at SS in functional mode,
with 5% OCV and 25 ps setup uncertainty, on placement parasitics and ideal
clocks. The floorplan and placement scripts were those of commit eeff2fc, run
at two threads on the 163.73 x 177.12 um trial bank. The top's flops were
swapped to SDFH before global placement, as the bank's are. Timing repair ran
after placement in a scratch session, as a placement stage would:
repair_design with a 200 um wire limit, then repair_timing with every bank
input held out, so that the repair served the top's own paths first, then
repair_timing once more with the bank inputs that the top drives directly.

The trial Liberty of the bank charges 1,490.7 ps of clock tree path to every
path into or out of a bank (runs record slice_constraints). The bank was
therefore read from a copy of that Liberty without the clock tree path. Its
feedthrough arcs were kept, and its registered ports were taken at their
budgets from the bus plan (section 5): outputs valid 340 ps after the edge,
inputs due 500 ps after it. Judged so, the three east-side misses of the last
placement (fill distribution -888.2 ps, evict port -732.9 ps, merge stations
-497.3 ps, runs record slice_regions) were not artefacts of the bank model.
All three started at the core reset register.

Causes and fixes
----------------

Core reset. One register in the west region drove the synchronous reset of
every top-level unit, and the reset reached the east region in the second
half of the cycle even after repair on SLVT repeaters::

  u_reset_control/core_rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        58.5
  wire444/Y (BUFx16f_ASAP7_75t_SL)                                798.8
  u_evict_port/aged_event$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)       970.4
  slack (VIOLATED)                                                -184.3

Every unit now registers the core reset again among its own flops, and each
bank is reset from a register in the channel to its west. The merge stations
and the east units take their reset from those bank reset registers, so they
are released one cycle after the west units. Synthesis merged registers with
equal inputs: the two configuration rows became one register driving both
rows (83.4 fF, 328 ps to the south row's first bank), and so did the two
fill rows and the two bank reset rows. Copies of a register that serve
different places are now instances of a module of their own, which
synthesis keeps apart. Core ready on its way east and the east units' event
pulses on their way west pass a register in channel 2, so ``fill_ready``
rises one cycle later, in cycle r + 266 (interface specification, section
6.1).

Ingress grant loop. The head's target was selected behind the 181-bit head
select, whose select net needed four buffer levels (247 ps), and the grant
then fanned out through three more before it reached the buffer control and
the credit counters (850 ps at the last buffer, on an unscanned placement with
repair_design only). The head's valid bit and one-hot target are now
registered one cycle ahead, once for the case of a grant and once without,
and the grant only selects one of them. Each bank decides the takes of both ports from its own target bits and
credit flags, and a port's grant is the OR of its takes.

Merge stations and final ports. A station's ready to its own bank depended
on the upstream valid, which had crossed a bank, and missed the bank's 500 ps
input budget by 140 ps. Each station and each final port now grants one input
for the next cycle from registers, and only when its entry will be empty
then. The weighted turns are kept, and a station still passes one record every
two cycles at most, as before.

Response crossbar. The grant closed a loop through the whole west region
in one cycle: the queue's fill flags ran to the arbiter, and the grant ran
back to every queue's read slot, fill level and credit count. With the
queues spread over the region's 365 um, the two wires took about 390 ps of
the cycle on the placement before this change::

  u_response_crossbar/input_valid[0][10]$_SDFF_PP0_/QN               117.4
  g_port[1].u_arbiter/rebuffer1789/Y (BUFx6f_ASAP7_75t_SL)            356.8
  g_port[1].u_arbiter/_202_/Y (AO22x2_ASAP7_75t_SL)                   546.1
  g_bank[1].g_port[1].u_queue/wire13/Y (BUFx16f_ASAP7_75t_SL)         704.7
  g_bank[1].g_port[1].u_queue/read_slot[0]$_SDFFE_PP1P_/D             833.2
  slack (VIOLATED)                                                    -48.7

Each queue now applies a grant in the cycle after it, from a register beside
the arbiter, and the arbiter discounts that grant from the fill flags it
reads, so the grant crosses the region once in a cycle. Only the one-hot slot
select of the data stage still takes the grant in its own cycle, so the hit
latency is unchanged. A granted entry's credit leaves one cycle later, which
lengthens the response-credit loop by one cycle (design specification,
section 3.4). The round robin also finds the lowest request with prefix ORs
in place of an increment, and the owed credits are a thermometer code.

Results
-------

The worst slack of each unit's own paths (from top registers and ports) is
listed below, before (eeff2fc) and after (f12cac1), with repair_design only
and after repair_timing.

=========================  =============  =============  =============  =============
Unit                       repair_design  repair_design  repair_timing  repair_timing
                           before (ps)    after (ps)     before (ps)    after (ps)
=========================  =============  =============  =============  =============
Evict port                 -751.3         met            -184.3         +90.3
Fill distribution          -740.2         met            -178.5         +91.4
Miss port                  -700.9         met            -128.1         +68.2
Merge stations             -478.4         met            -15.5          +102.4
Response crossbar          -430.8         -51.1          -4.1           +8.3
Ingress, port 1            -392.5         met            -12.2          +84.4
Ingress, port 0            -332.9         met            -1.1           +91.7
Request distribution       -265.3         met            +3.7           +340.0
Request lanes              -218.4         met            +102.6         +338.7
Counters                   -165.7         met            -5.4           +190.7
Header station 2           -6.3           met            +5.6           +0.3
Output ports               met            met            +169.8         +75.7
Worst of the top's own     -751.3         -51.1          -184.3         +0.3
=========================  =============  =============  =============  =============

The bank inputs and outputs, judged against the bank's port budgets after
repair_timing, are listed below. Column 0 is the first bank a bus meets
from the west, column 3 the first from the east.

=====================================  ============  ============
Bank ports                             before (ps)   after (ps)
=====================================  ============  ============
Bank resets                            -123.2        +292.9
Own miss and evict readies             -139.9        +272.3
Lookup lanes, column 0                 +184.5        +194.1
Lookup lanes, column 3                 -251.7        -218.3
Payload, column 0                      +186.6        +205.1
Payload, column 3                      -519.3        -518.9
Configuration, column 0                +21.9         +313.9
Configuration, column 3                -677.8        -361.9
Fill broadcast, column 3               +192.5        +296.3
Fill broadcast, column 0               -391.0        -277.8
Response credits, column 3             -312.4        -191.8
Evict done, column 0                   -121.9        -122.7
Response links into the crossbar       -118.2        -93.6
Fill credits into the east region      not read      -81.5
=====================================  ============  ============

The repair lines of the last run, the first repair_timing on the top's own
paths and the second with the bank inputs that the top drives::

  [INFO RSZ-0038] Inserted 1113 buffers in 371 nets.
  [INFO RSZ-0040] Inserted 24 buffers.
  [INFO RSZ-0051] Resized 15 instances: 4 up, 0 up match, 0 down, 11 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0059] Removed 391 buffers.
  [INFO RSZ-0040] Inserted 769 buffers.
  [INFO RSZ-0051] Resized 1485 instances: 516 up, 0 up match, 0 down, 969 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

The first repair left only paths that start at bank outputs (response links
and fill credits). After both the slice held 41,558 cells, 2.0% of them SLVT
(43,078 and 2.7% before), and the synthesized top shrank from 6,768 to
6,473 um2. The bench passed all twelve runs after each change, with 1,997
requests per 1,000 cycles, a hit latency of 9 cycles and a header latency of
2. The function sign-off of the slice on the last commit read::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 73 s
  PASS  mutants      2 of 2 items passed, 508 s
  SIGNOFF PARTIAL fsc_slice (not signed off): 4 passed

Open
----

No path of the top's own misses after repair. Header station 2 meets with
0.3 ps to spare and the crossbar with 8.3 ps. Every miss that is left lies on
a bank port: an input fed through other banks' feedthroughs, an output that
crosses other banks on its way to the top, or the lookup lanes to column 3.
The trial Liberty gives a
bank crossing 222 to 229 ps into the 27 fF of the next channel, where the bus
plan takes 150 ps and a 30 ps repeater. Three crossings then cost about
700 ps, so a tapped bus (payload, configuration, fill broadcast) or a shift
bus (response credits, evict done, fill credits) cannot reach the far column
within the 500 ps registered-input budget, whatever the top does. The same
crossings make the response links (-93.6 ps) and the fill credits (-81.5 ps)
late at their top registers, although they leave their banks within the
340 ps that the output budget allows. The payload's path before the changes
is an example, and it is within 15 ps of it after them::

  u_request_lanes/payload[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)      63.2
  u_bank4/pl_w[32] (fsc_bank)                                     270.2
  u_bank4/pl_e[32] (fsc_bank)                                     499.6
  u_bank5/pl_e[32] (fsc_bank)                                     741.0
  u_bank6/pl_e[32] (fsc_bank)                                     982.4
  u_bank7/pl_w[32] (fsc_bank)                                     994.3
  slack (VIOLATED)                                                -519.3

These need either a budget per column in the bank's constraints or registers
in the channels, which would add a cycle of latency on the payload. The
lookup lanes are long wires in the central channel, estimated at about
1 ps/um with the placement's wire model against 0.45 ps/um in the bus plan.

The following were not checked or are weak points of this run.

- The region areas changed (west 4,900 to 4,700 um2, east 500 to 600 um2,
  channel 1 600 to 500 um2), which changes the bank outline that the flow
  derives. The trial placements kept the existing bank and its views, so the
  slice was not placed on a bank of the new outline.
- The scan swap and the timing repair ran in scratch scripts, not in the
  slice flow, whose placement stage has since gained its own scan chains and
  setup repair. That flow was not run on the new RTL.
- Repair results vary from run to run. One repair pass limited to 3,000
  iterations, which also worked on the lookup lanes, left the ingress of one
  placement at +91 ps and of another of nearly the same RTL at -94 ps. The
  two-pass repair above was used for the table. With it, two placements of
  the RTL before the last crossbar change gave the crossbar +0.1 ps and
  -48.7 ps.
- The mutation run draws mutants that the bench does not catch in the new
  grant logic: a station's own valid stuck at 0 in its turn update, a
  station's downstream ready stuck at 0 in its empty test, and a round-robin
  pointer bit stuck at 1. The bars are met, but these are untested corners.
- The four-state reset simulation passes, and notes that it expects
  ``fill_ready`` in cycle r + 265, where the interface specification now
  gives r + 266.
- Hold, shift mode and the FF corner were not read.
