# Mykonos-FSC flow-state cache slice

`fsc_slice` is the flow-state cache slice of a 12.8 Tb/s switch in ASAP7 at
1.19 GHz. It serves the connection-tracking lookups of two 800GbE ingress
pipelines, one request per port per cycle, from eight hardened bank partitions
(`fsc_bank`, nine SRAMs each, 72 in all) and fetches unknown flows from the
external flow table over the miss, fill and evict channels on the east edge.
The 512-bit header bus of the pipelines crosses the slice in exactly two
cycles.

![Routed slice, M3 to M6 of the top level: eight banks in two rows, the channels between them, the west and east regions and the header band across the middle (`full_run4`, drawn by `make picture` from its final GDS)](runs/slice_layout.png)

This is release 1.0 (712510c, tag `v1.0`) with the later changes listed
below. It is **not signed off**. The latest run of `make signoff` from a
clean checkout, `full_run9` (0d376ec, with the slice ECO of 8db36b8),
built and signed off the bank; its slice had not reached sign-off. The
slice's latest sign-off is that of a `make signoff` of 0d376ec from a
clean checkout (`full_run9`, section 4). Every miss stands on
`signoff/pending` with its figure and cause.

- `fsc_bank` of 0d376ec ends SIGNOFF FAIL with 25 checks passed, only
  because the slew pending row had nothing failing; that row is removed.
  Routing, DRC, LVS, IR drop, hold, slew and every function check pass.
  Setup (-15.8 ps at SS on 30 registers) and output setup (-50.1 ps at
  SS) are open (`full_run9`).
- `fsc_slice` of 0d376ec fails sign-off on slew in shift mode (199 pins
  at SS, worst 467.1 ps), hold (-103.1 ps at SS and -84.3 ps at TT on the
  request input registers), output setup at `scan_out[4]` (-2.8 ps in
  func mode), 13 shorts and router rule violations at the west mouth of
  the central channel beside bank 0, and 4 slack and 18 routing items
  that its report did not name, besides the open rows of setup, slew in
  func mode, the unbuffered `scan_out[8]` and IR drop. The slice ECO now
  delays the request input registers at their own data pins and buffers
  each bank's scan output (8db36b8); slew, the shorts and the rule
  violations are pending rows. No sign-off of the slice with that ECO has
  run.
- In `full_run4` (1816b43) the project's own checks passed, except flat
  timing: the four-state run, the scan shift simulation of all ten chains
  and the floorplan and cell-mix checks passed on that run's databases.
  Flat timing failed in func at SS (8 setup groups, into bank 0 -279.9
  ps) and FF (2), and passed in shift at SS and FF, with its clock table
  within 26.5 ps in both modes. In `full_run9` the bank's four-state run
  and scan shift simulation pass.
- Since `full_run4` the payload, configuration and fill registers have
  copies in channel 2, the slice's global routes assign layers by
  resistance, the bank's ready and tapped budgets changed and the bank's
  copy pins moved to the foot of its logic band. The bank's scanner no
  longer delays isolated hits (LC-10, LR-7 to LR-9, `scan_latency`), the bank's shift
  constraints clock every register, the flat timing check counts every
  path of the flattened slice and each pending row names only its items.
  `full_run9` built the bank with all of them; its slice had not reached
  sign-off (under Open).

RTL is frozen at ce2d12f, with the later changes listed under Open. The
figures of the slice rest on the typical-only SRAM views, derated by 10%, so
they are estimates.

## Targets and results

Each measured figure names the run record in `runs/` and the commit that
gave it. The bank's sign-off figures in `runs/signoff.csv` come from
`full_run9` (0d376ec), whose bank RTL is that before the own-slot mend of
83ff4d8; the bank of 83ff4d8 has not been routed to its end
(`full_run10`, `full_run11`). The slice's come from `full_run4` (1816b43), which
resumed `full_run3`'s clean build (b14cf82) from the slice's route repair
on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests per 1,000 cycles | at least 1,990 | 1,997 | sign-off bench `workload`, `full_run4`, 1816b43 |
| Hit latency, pin to pin | at most 10 cycles | 10, with aging on (9 with it off): 768 isolated hits with the scanner running, none over 9, hits at each cycle of a free-slot scan of their set, around a waiting own-slot scan, after a hit that cancels it and around an aging pause, worst 10 (bench `latency` on 83ff4d8). A stream of one set's lookups every 4 to 8 cycles keeps within 10, but for a fifth lookup held by its own slot, answered within 13, and the lookups that wait behind it; at 1 to 3 cycles the stream saturates its set and queues behind itself | bench `latency` (`scan_latency`), f706920 and 83ff4d8; `aging` stream check (`full_run10`) |
| Header latency, pin to pin | exactly 2 cycles | 2 | sign-off bench `workload`, `full_run4`, 1816b43 |
| Bank setup slack at SS, placed | within 5% (-42 ps) | -2.9 ps | `full_run3`, b14cf82 |
| Slice setup slack at SS, placed | within 5% (-42 ps) | -55.7 ps on `full_run3`'s bank views, the fill copy's input across the east half (`full_run3`: -204.8 ps, the fill broadcast through three banks' tapped feedthroughs) | `slice_copies`, 396094e |
| Bank setup and hold, routed and extracted, SS and FF | 0 ps | -15.8 ps setup at SS (outputs -50.1 ps), +6.8 ps hold, no slew miss | `full_run9`, 0d376ec |
| Slice setup and hold, routed and extracted, SS and FF | 0 ps | -247.6 ps setup at SS (FF -19.9 ps), +1.1 ps hold at FF, 140 slew misses (`full_run4`, 1816b43); at 0d376ec hold -103.1 ps at SS and 199 slew misses in shift mode at SS (setup not given) | `full_run4`, 1816b43; `full_run9` section 4, 0d376ec |
| Bank cells (planned 22,000) | synthesized logic at most 66,000 | 46,173 synthesized, 54,790 final | `full_run3`, b14cf82 |
| Top cells (planned 16,000) | synthesized logic at most 48,000 | 39,076 synthesized, 49,113 final with port buffers, scan, tree and repair (48,300 in `full_run3`) | `full_run4`, 1816b43 |
| SLVT share per level | at most 25% | bank 17.5%, top 6.4% | `full_run4`, `make cell-mix` |
| Channel and region track use | at most 70% | 66.5% worst (west region, south row) on the routed wires | `release_run`, `make cuts-slice`, 65dd3ce |
| Bank utilization at floorplan | 53% | 52.2% | `runs.rst`, 0f70341 |
| Die area | bank at most 29,340 um2, slice at most 270,770 um2 | 29,047 um2, 268,088 um2 | sign-off goals, `full_run3` |
| Static IR drop, bank | at most 0.75% | 0.54% VDD, 0.64% VSS | `full_run3`, b14cf82 |
| Static IR drop, slice | at most 2.25% | 4.26% VDD, 3.90% VSS | `full_run4`, 1816b43 |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.78% | `full_run3`, b14cf82 |
| Mutants caught | 85% of 30, 70% of 20 | bank 30 of 30, 19 of 20; slice 28 of 30, 20 of 20 (survivors bank 103, slice 4 and 12, `tb/mutants.rst`) | CI run of 762630d (sign-off mutants check) |
| Flat timing, both modes, SS and FF | met | func SS 8 setup misses (into bank 0 -279.9 ps, banks 3 and 7 -269.1 ps), func FF 2 (-54.9 ps), hold met between the levels; shift passes at SS and FF; the clock table is within 26.5 ps in both modes | `full_run4`, 1816b43 |
| DRC and LVS | clean | bank DRC, routing and LVS pass (`full_run9`, 0d376ec); slice at 0d376ec: 13 shorts and router rule violations at the west mouth of the central channel (`full_run9` section 4); in `full_run4` (1816b43) 0 DRC markers, LVS pass and 1 router violation | `full_run9`, 0d376ec; `full_run4`, 1816b43 |

Both levels are about twice their planned size. The bank keeps
`REQ_QUEUE_DEPTH` at 8, the least depth that holds the full rate, so the
depth cannot bring it nearer 22,000 cells. The flip-flops of its queue, miss,
evict-pending and pending-write tables (4,800 of 7,475) account for most of
the difference (runs record `synth_first`).

## Use

The project needs the installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and, for `make model` only, Rumur (Debian
package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks: function sign-off and coverage of both levels, the bank flow through placement with its floorplan, scan and own checks, and the early sign-off of both levels |
| `make bench` | every testbench run, in `build/bench` |
| `make bench-known-misses` | the listed misses, runs that fail on the current RTL (outside CI) |
| `make bench-aging-stream-full`, `make bench-latency-stream` | the aging run's stream check at all 72 spacings and starts, and eight hits of a waiting own slot's set, both outside the bench list |
| `make model` | the protocol models (outside CI) |
| `make place-bank`, `make groute-slice` | the flow stages through placement and global route, each saving its database in `build/` |
| `make gds-bank`, `make views-bank-final` | the bank's back-end stages, GDS and timing views |
| `make eco-bank`, `make eco-route-bank` | the bank's two repair rounds on the routed wires and their routes, part of the chain since `bank_eco3` |
| `make cts-slice`, `make route-slice`, `make gds-slice` | the slice's clock tree, routing and GDS stages |
| `make eco-slice` | the slice's extraction, its repair on the routed wires and the route of the edited and scan enable nets, in the chain since a12c641 |
| `make handoff` | the hand-off views of both levels and their manifest, from the final databases, in `build/handoff` |
| `make bus-report` | the bus tables of `doc/bus_stations.rst` (generated), with per-bus flat timing |
| `make cuts-slice` | track use of the routed slice across the bus plan's cuts |
| `make four-state`, `make scan-sim-bank`, `make scan-sim-slice`, `make flat-timing` | the project's own sign-off scripts |
| `make cell-mix` | SLVT share and utilization of each level's final (else placed) database |
| `make signoff` | both levels to GDS from a clean checkout, the full `signoff run` of each level and every own check, with the results in `build/signoff_runs/steps`. The slice is placed, clocked and routed on the bank's clock-tree views while the bank routes, and its ECO and later stages read the bank's final views, after a check that the final abstract equals the one the slice was placed on (since 727ddbd; this order has not run end to end). In the earlier order, with the slice started after the bank's final views, it took 6 hours 10 minutes at 8 threads (`full_run2`) |
| `make picture` | the layout pictures in `runs/`, from each level's final GDS |

The test command of CI is `make ci`.

## Own checks

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure, and each is seen to fail on the cases in `tests/cases/`.

| Script | What it checks | Last result |
|---|---|---|
| `scripts/four_state.sh` | Icarus run of the slice RTL: no control output unknown from each reset's live cycle | pass (`full_run4`, 1816b43) |
| `tb/fsc_bank_scan_tb.sv` (`make scan-slot`) | the scanner's own slot: never due while a free-slot scan is in flight, on a 64-cycle grid after waits of up to 47 cycles, at least 16 cycles after a forced scan, and a cancelled scan's set read again, an own-slot scan giving way once and its retry not | pass in CI; fails on the scan unit of 744ea80 (design review LR-5, LR-6) and of 6851266 (LR-8, LR-9) |
| `scripts/scan_sim.py` | every chain traced in the netlist and shifted in Verilator with the kit's cell models | pass on the databases of `full_run4`: bank 7,625 flops; slice 10 chains |
| `scripts/flat_timing.tcl` | both levels' netlists and parasitics, each bank copy, func and shift at SS and FF: every path of the flattened slice, setup and hold, by class (inputs, top registers, each bank's registers, outputs, including top to top through bank feedthroughs), the whole slice's worst slack and failing endpoints, and the clock at each bank's port registers against the top's (30 ps at most) | not yet run on full databases since it counts every path (ae52fab). Before, it counted only top to bank and back and failed on `full_run4` (func SS 8 setup misses, func FF 2, shift passing) |
| `scripts/check_floorplan.tcl`, `scripts/flow_cell_mix.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share; at the slice, no buffer or inverter in the west region whose loads all stand east of the central channel's west mouth (`make check-slice`, in `make signoff`) | bank pass in CI; slice pass on the placement of 17777d5 and fail on that of 0cc9004 (388 such repeaters), `full_run11`; cell mix pass on the databases of `full_run4` |

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking.
- `doc/interface.rst`: ports, records, registers, resets and ordering.
- `doc/bus_plan.rst`: the long buses, their track budgets, the bank port budgets and what was measured.
- `doc/bus_stations.rst`: the buses as built, generated by `make bus-report`.
- `doc/integration.rst`: what chip integration needs to place and time the slice.
- `doc/design_review.rst`: the review findings and later changes, with their fixes and tests.
- `doc/model.rst`: the protocol models and what they found.
- `tb/mutants.rst`: the mutants that the testbench caught late or does not catch, with the reasons.
- `runs/`: the run table, the records of the runs that decided something, the sign-off figures (`signoff.csv`: the bank from `full_run9`, the slice from `full_run4`) and the layout pictures.

## Release 1.0

Release 1.0 is commit 712510c, which carries the annotated tag `v1.0`. Its
databases were built by `make signoff` from a clean checkout at 8 threads.
The first invocation, at d0bb7fd, built both syntheses, the bank and the
slice through its detailed route. At 65dd3ce the slice's ECO stages were
taken out of the chain, and the second invocation finished the slice from
its routed database and ran every check. The third, at 712510c, ran every
sign-off run and own check again with nothing rebuilt, after the test work
and the new pending rows were merged. No input of a stage that ran changed
between those commits. The commits after 712510c change only documents,
run records and the generated bus tables. The run record `release_run`
gives the stage times and the results.

The hand-off views of both levels were written from those databases by
`make handoff` (manifest in `build/handoff/MANIFEST.txt`), the bus tables of
`doc/bus_stations.rst` by `make bus-report`, and the pictures by `make
picture`. `doc/integration.rst` gives what chip integration needs from
them. None of these files but the bus tables and the pictures is committed.

## After release 1.0

These changes came after the release. The full run (`full_run`, 1f22af6)
built the bank's ECO into both levels, `full_run2` (6f23311) the kept
select copies, the leaf reattachment and the route repair stage,
`full_run3` (b14cf82) the west-edge placement blockage, and `full_run4`
(1816b43, resumed in `full_run3`'s clone) the slice's ECO. The other
figures come from the runs named, each started from an earlier database in
a build folder of its own.

- The bank's ECO is in the chain (`bank_eco3`). Its first round clears
  every wire and routes the bank again, which avoids the DRT-1231 stop, and
  a second round repairs on that route's extraction. Hold now passes
  (+7.1 ps at FF) and the slew misses fall from 239 to 95, but setup reads
  -89.4 ps and output setup -78.1 ps, worse than the release run's -81.0
  and -61.0 ps. The full run gave the same bank figures.
- The full run of `make signoff` with that bank (`full_run`) took 4 h 36
  min. The slice routed with 4 violations (128 in the release run), none
  at the west edge, and its input hold improved to -52.5 ps at one input.
  The bank's hold buffers on its inputs lengthen the lane crossings, so
  the slice's setup fell to -252.8 ps and flat timing into banks 3 and 7 to
  -307.4 ps.
- The slice's input hold was studied in four trials of the clock-tree
  stage (`slice_input_hold`). None is in the flow.
- The bypass select copies of the pending tables are kept through
  synthesis (`bank_lc8`, design review LR-3). The review of LC-7 and LC-8
  found that synthesis had merged them, so the bank's worst paths started
  at one register a select. In `full_run2` the bank's register setup
  improved from -89.4 to -65.4 ps, while its output setup (-95.6 ps) and
  slew (184 pins) got worse.
- Slice registers more than 20 um from their clock leaf move to the
  nearest leaf of the same tree (`slice_leaf`). The header station 2
  registers that failed port skew in `full_run` stand within it in
  `full_run2`, and the fill distribution's inputs are now 0.8 ps over.
- The slice's nets in router violation are routed again in a stage of
  their own (`slice_reroute`). In `full_run2` it took the route from 122 to
  33 violations in 70 min.
- A partial placement blockage beside the request and response pins
  (`slice_edge`) took the release run's slice to 2 router violations, none
  at the west edge, but cost 15 ps of input hold. `full_run` routed the
  west edge clean without it, but `full_run2` left 113 of its 122
  violations there, so it is in the placement stage since 97cf059. In
  `full_run3` the slice routed with 3 violations, none at the edge, and
  its sign-off found no short and no DRC marker.
- The slice ECO reads an extraction of its own (`slice_eco_route`), which
  cured its route's conflicts everywhere.
- The slice ECO gives each clock leaf net with a port register more than
  36 ps before the mean one more tree buffer (`slice_clock_estimate`). The
  placement estimate reads the slice's clock arrivals 81 ps late on
  average, and up to 31 ps more late at the header stations and the fill
  distribution than at the west units, so those port registers come early
  once routed. On `full_run2`'s route the buffers took the earliest port
  register from -43.9 to -36.5 ps on the ECO's measure, but the ECO's route
  stopped twice at pins without access point. In `full_run3` the port
  skew passed without it (31.9 ps), and in `full_run4` the step found no
  leaf that early and added no buffer (port skew 41.3 ps).
- The route repair stage passes the route on unchanged when its reroute
  stops at a pin without access point (b14cf82), as it did in `full_run3`.
- The slice's ECO is in the chain (`slice_eco_chain`). Every stop at a pin
  without access point had named a scan enable pin, whose M2 shape the
  kept scan enable wire lands on away from its access point, so the route
  repair and the ECO now clear all 232 scan enable nets before their
  routes, which then ran with no stop. The route repair took `full_run3`'s
  3 violations to 1. A new ECO step delays the cell input with the most
  setup slack on each path that misses hold. In `full_run4` hold passes
  (+1.1 ps at FF, was -17.1 ps), the slew misses fall from 361 to 140 and
  setup from -259.7 to -247.6 ps, while TNS grows from -54.8 to -61.4 ns
  and IR drop from 3.88% to 4.26%.
- In shift mode the flat timing check passes the clock through the clock
  gates as in func mode (`shift_gate_clock`). The constraints' generated
  clock on the gate outputs started at 0 ps in the check's timer, about
  550 ps early, where sign-off's timer traces it through the gate, so the
  shift clock table had missed at every bank. Shift now passes at SS and
  FF on `full_run4`. Since 396094e the slice constraints themselves leave
  `test_mode` free in shift mode and define no gate clock, so the check,
  the bus report and sign-off read the gated registers alike. Since
  355e73c the bank's constraints and their hand-off copy do the same, so
  sign-off and an integrator's OpenSTA clock all of the bank's registers
  in shift mode, where the case had left 5,672 of its 7,634 register
  clock pins without an arrival.
- The payload register and each row's configuration and fill registers
  have a copy in channel 2 (396094e, design review LC-9), so no tapped
  broadcast crosses more than one bank before its last tap, and the
  slice's global routes assign layers by resistance (`slice_copies`). The
  bank's ready and tapped budgets follow (3c8ac6b, `bank_budgets`). The
  areas file that sets the bank outline now holds only the end regions
  (a383b8a), so units moved between channels leave the bank alone.
- The bank's payload, configuration and fill pins stand at the foot of
  its logic band, next to the central channel, where the slice's copies
  stand at channel 2's mouth (`slice_foot`). With the pins in the middle
  of the band, the copies' wires climbed channel 2 beside the evict
  station's and the slice's global route overflowed 4,017 gcell edges
  there, which is why `full_run5` did not converge. A slice trial with the
  new pins routed globally with no overflow at -29.7 ps and -0.13 ns after
  repair, and its detailed route ended with 3 violations.
- A second bypass sweep at the end of `evict`, in bank 2 with the flow's
  key word in entry 3, catches slice mutant 24 (testbench mutants
  document). The sign-off mutant run of `full_run3` confirms it.
- The bank mutant that inverts a select copy bit of group 3 is caught by a
  sweep at the end of the `evict` run (testbench mutants document).
- Spread request pins and an 80 um limit on long wires were run on the
  slice (`slice_ports`). Together they did not converge in detailed
  routing. The spread pins alone read like the release run at global route
  (-85.0 ps setup, hold -23.6 ps), but their detailed route still had
  1,337 violations after fourteen passes, against 143 in the release run. A
  four-track layout read worse at global route. Neither change is in the
  flow.

## Open

- Slice sign-off items of 0d376ec (`full_run9`, section 4). The ECO of
  8db36b8 mends hold at the request input registers and the output
  budget of the chain ports on its own estimate (slice trial of
  `full_run9`: hold +10.0 ps with none left, the chain ports -0.6 to
  +33.5 ps before the setup repair), but no sign-off has read it. Slew in
  both modes, the 13 shorts and the router rule violations at the west
  mouth of the central channel, beside bank 0's south-west corner, stay
  open as pending rows: the slice trial's route and route repair left
  their violations at the same corner. The 4 slack and 18 routing items
  that the report of 0d376ec did not name are not known.
- Full run. No layout of the current RTL (83ff4d8, the own-slot mend) has
  been finished, so the last finished layout is that of 0d376ec
  (`full_run9`), whose bank sign-off failed only on a pending row with
  nothing under it (since removed) and whose slice failed as listed above. The bank of 83ff4d8 stands at 34 router
  violations from its sixteenth pass on, at 10 to 14 minutes a pass,
  among the evict unit's abutting multiplexer cells (x 69 to 73 um, y 31
  to 34 um; `full_run10`, `full_run11`). 2b75b8b gives those cells a site
  of room on either side, and with it the bank's route ended with 0
  violations after 36 passes (`full_run11`, bank D); its ECO route had not
  ended when `full_run11` was recorded. Neither level of the current RTL is signed off,
  and the slice's sign-off, its scan shift simulation, flat timing on full
  databases and the gate-level runs of the final netlists have not run on
  any layout of it.
- Slice setup. The fill broadcast into bank 0 misses by 247.6 ps at SS in
  the sign-off of `full_run4`, with the configuration row into bank 7 and
  the lookup lanes into bank 3 close behind, and flat timing misses into
  bank 0 by 279.9 ps and into banks 3 and 7 by 269.1 ps. With the copies
  of LC-9, layer assignment by resistance and the copy pins at the foot of
  the bank's band, a slice trial on the `bank_budgets` views (pins moved in
  the abstract, arcs not rebuilt) read -29.7 ps and -0.13 ns after the
  global route's repair, on a request key input and a bank 3 response, and
  its detailed route ended with 3 violations at bank edges (`slice_foot`).
  Its hold read -82.5 ps at SS on a request input, whose registers the
  west clock tree spreads over about 140 ps (`slice_copies`). No run has
  taken these changes through the ECO and sign-off. The ECO's setup repair
  read TNS -12.9 ns on its estimate in `full_run4`, but sign-off read
  -61.4 ns after its route; that loss was not traced.
- Slice slew and ports. At 0d376ec 199 pins missed the slew limit at SS
  in shift mode, worst 467.1 ps at `wire5317/A` (`full_run9`); in
  `full_run4` 140 missed in func mode. The ECO now repairs slew again on
  its legalized cells, with 20% margin (ebb5b1e), which no route has read
  yet. A second ECO round on the ECO's own route made setup, TNS, slew and
  routing worse once routed (`slice_eco_round2`), so it is not in the chain; the ECO's estimate of
  the nets it edits reads TNS about 50 ns better than their route.
  `scan_out[8]` still meets logic with no buffer.
- Slice port skew passes by 0.7 ps at SS in `full_run4` (41.3 ps against
  42), at a header station 2 register whose clock came 10.6 ps earlier
  than in `full_run3`; why was not read.
- Slice routing. The slice of 0d376ec ended with 13 shorts and router
  rule violations at the west mouth of the central channel, beside bank
  0's south-west corner, on the request lanes' nets (`full_run9`, section
  4), and the slice trial of `full_run9` left its route's last violations
  at the same corner. That trial's ECO route, with the ECO of 8db36b8,
  stood at 330 violations after 11 of its 16 passes. `full_run4` had left
  1 M4 spacing violation at an M6 pin of bank 7 instead. The column just
  west of the mouth carries the lanes at its horizontal capacity: keeping
  tracks free beside the corners left 14 gcell edges there one track over
  (`full_run10`). The cause found in `full_run11`: the repair split each
  lane bit's fan-out near its driver, so 396 of the 518 nets across the
  mouth came from west-region repeaters whose loads all stand east of it.
  The flow now moves such repeaters into the channel (727ddbd, a4d5b6a),
  which took the column just west of the mouth from 481 nets to 402 with
  no overflow at the placement-stage global route. Moved to the mouth
  itself they overflowed 33 gcell edges just east of it at the clocked
  global route (439 in all); at the mean x of their loads, the version in
  the flow, the clocked global route had no overflow and read -35.0 ps
  after its repair (`full_run11`, slice E, on the padded bank's clock-tree
  views), but no detailed route of it has finished and no sign-off has
  run, so the shorts and rule items stay open under their pending rows.
- Aging pass margin. A trial bench run outside the tree (not kept),
  with a stream of one set's lookups every 1 to 3 cycles to set 0, ended
  the scanner's pass 16,282 to 16,311 cycles after `CTRL.age_en` was
  written, within the 16,384 of interface section 4.5 by about 73 cycles;
  the aging run's own stream check (set 250) ends each pass within 1,651
  cycles. No bench run keeps the set-0 case.
- Slice IR drop, 4.26% against 2.25% in `full_run4` (3.88% in
  `full_run3`), at the mouth of channel 1. M5 pairs at 2.7 um estimated
  1.23% in channel 1 but did not route (seventh run), and wider pairs at
  5.4 um estimated 1.86% on the same estimate, which read 2.60% where
  sign-off read 4.23%. No grid that both routes and meets the limit has
  been found.
- Bank. In `full_run9`'s sign-off of the bank of 0d376ec, register setup
  misses by 15.8 ps at SS on 30 endpoints (the `oe_ready` input to the
  evict data enables) and the outputs by 50.1 ps at SS (TT -30.1 ps, FF
  -17.1 ps) on the ring feedthrough `rl_e[127]` to `rl_w[227]`; slew, hold,
  IR drop, DRC, LVS, the bench and the mutants pass. The
  wire estimate reads the bank's global route 31 ps optimistic on average
  (`rc_correlation`, target 20 ps).
- Flat timing failed in func on the setup misses above (8 groups at SS, 2
  at FF in `full_run4`); into banks 2 and 6 it read about 100 ps worse
  than in `full_run3`, for a cause not read. Shift passed at SS and FF,
  and the clock table was within 26.5 ps in both modes. Those figures
  counted only the paths between top and bank registers. The check now
  counts every path of the flattened slice (ae52fab), so the feedthrough
  buses (the miss chain read -80.3 ps at SS in the bus tables) and the
  scan links (-97.8 ps hold in shift) fail it as well. It has not yet run
  on full databases, and its run time there is not known.
- Later RTL changes. After the freeze at ce2d12f: a3abfc0 starts the bank's
  assertions after eight cycles of reset (gate simulation), 3225d77 and
  1788e0d copy the pending-key and bypass selects (LC-7, LC-8, bank setup),
  edd2a32 assigns those copies element by element for the four-state
  run's Icarus compile, and the bypass select copies became kept register
  instances after a review found them merged in the netlist (LR-3,
  `bank_lc8`). The assertions stay out of synthesis. 35b63cc, afa6fed
  and ebccd2e stop the aging scanner from delaying isolated hits (LC-10,
  `scan_latency`), with the new `latency` run as their reason, and
  6851266 mends the own-slot count after LC-10's review (LR-5, LR-6),
  with the `scan-slot` bench as its reason. 74657e4 counts only issued
  reads in the queue head's interlock, limits the delay that a waiting
  own-slot scan keeps and lets an own-slot scan give way once (LR-7 to
  LR-9), with the scanner cases of the `latency` run (88b2040) as its
  reason.
- Scanner cases of the latency run. The hits at the scanner run in bank 0
  only, with one hit for each cycle and port at a free-slot scan and one
  random port for each delay at a waiting own-slot scan. That scan's issue,
  3 cycles after the evict channel's release, was read from a trace of the
  RTL, since the pins do not show it. Only a wait for evict-pending entries
  is run, not one for room in the pending-write buffer.
- Mutants. In the draw of 762630d (bank 30 of 30 and 19 of 20, slice 28
  of 30 and 20 of 20), as in that of 95252ea, bank mutant 103 survives (no specified behaviour
  tells it apart), and slice mutant 12 is equivalent at the ports by
  reasoning. Slice mutant 4 (a lane request that cancels a scan of its set
  one cycle later, which can delay a fill or replay by a cycle) survives
  with no better test yet. The state buffer's merge (bank 104) is caught by
  `order` again, in entries 1 to 3 of each way but not in entry 0. The
  kills of the select-copy mutants and of the merge depend on where the
  scanner and the request train put the looked-up flow's words, so a
  change to the bank's pipeline can lose them without failing a run, as
  LC-10 did for the merge. The testbench mutants document gives the
  reasons.
- The RTL drains the lowest-numbered pending write of each SRAM, where the
  design specification (section 4.7) says the oldest. This was found by
  reading the RTL. No run shows a difference at the ports, and none was
  proved.
- `make bench` judges each run by its last line only, which is weaker than
  the sign-off bench check, which also rejects any BENCH FAIL in the log.
- Rate at one miss in 20 (`workload_miss`, design review LR-2). With fills
  after 200 cycles the slice gives 1,897 to 1,988 requests per 1,000 cycles,
  and 1,943 to 1,998 after 150 cycles, against the goal of 1,990. A bank
  with no free miss entry holds all its lookups, hits included. `make
  bench-known-misses` runs the check, which fails on the current RTL.
- Header station split (design review LR-1). Station 1 to station 2 crosses
  three banks in one cycle, which the measured crossing delay does not fit.
- The top's clk chain holds 14,583 flops against 7,625 in a bank, so it sets
  the shift time.

The pictures above and in `runs/` are drawn by `make picture`.
