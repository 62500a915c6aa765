# Mykonos-FSC flow-state cache slice

`fsc_slice` is the flow-state cache slice of a 12.8 Tb/s switch in ASAP7 at
1.19 GHz. It serves the connection-tracking lookups of two 800GbE ingress
pipelines, one request per port per cycle, from eight hardened bank partitions
(`fsc_bank`, nine SRAMs each, 72 in all) and fetches unknown flows from the
external flow table over the miss, fill and evict channels on the east edge.
The 512-bit header bus of the pipelines crosses the slice in exactly two
cycles.

![Routed slice, M3 to M6 of the top level: eight banks in two rows, the channels between them, the west and east regions and the header band across the middle (release run)](runs/slice_layout.png)

This is release 1.0 (712510c, tag `v1.0`) with the later changes listed
below. It is **not signed off**. The latest run of `make signoff` from a
clean checkout built both levels at 1f22af6 (run record `full_run`), and
every miss stands on `signoff/pending` with its figure and cause.

- `fsc_bank` ends SIGNOFF OPEN with 25 checks passed. Routing, DRC, LVS,
  IR drop, hold and every function check pass. Setup (-89.4 ps at SS),
  output setup (-78.1 ps) and slew (95 pins) are open.
- `fsc_slice` ends SIGNOFF FAIL with 20 checks passed. It fails on port
  skew (46.7 ps against 42 ps at header station 2), and on its DRC pending
  row, which had nothing left under it (no marker beyond a stock block's
  rules) and has been removed since. Setup (-252.8 ps at SS, the lookup
  lanes into bank 3), hold (-52.5 ps at a request input), slew (324 pins),
  routing and LVS (4 router violations, one short beside bank 2) and IR
  drop (4.02% against 2.25%) are open.
- The project's own checks pass, except flat timing: the four-state run,
  the scan shift simulation of all ten chains and the floorplan and
  cell-mix checks pass on the run's databases. Flat timing fails in func
  at SS (9 setup groups, into banks 3 and 7 -307.4 ps) and FF (2), and in
  shift on its clock table.
- The bank's bypass select copies are kept through synthesis since
  5e90119 (`bank_lc8`), after that run. No full run has built them yet.

RTL is frozen at ce2d12f, with the later changes listed under Open. The
figures of the slice rest on the typical-only SRAM views, derated by 10%, so
they are estimates.

## Targets and results

Each measured figure names the run record in `runs/` and the commit that
gave it. The sign-off figures in `runs/signoff.csv` come from the full run
(`full_run`, 1f22af6), the latest `make signoff` from a clean checkout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests per 1,000 cycles | at least 1,990 | 1,997 | sign-off bench `workload`, `full_run`, 1f22af6 |
| Hit latency, pin to pin | at most 10 cycles | 9 | sign-off bench `latency`, `full_run`, 1f22af6 |
| Header latency, pin to pin | exactly 2 cycles | 2 | sign-off bench `workload`, `full_run`, 1f22af6 |
| Bank setup slack at SS, placed | within 5% (-42 ps) | -5.4 ps | `full_run`, 1f22af6 |
| Slice setup slack at SS, placed | within 5% (-42 ps) | -142.9 ps on the bank views with the ECO's input hold buffers (release run -39.7 ps) | `full_run`, 1f22af6 |
| Bank setup and hold, routed and extracted, SS and FF | 0 ps | -89.4 ps setup at SS (outputs -78.1 ps), +7.1 ps hold, 95 slew misses, with the two ECO rounds (the release run without them: -81.0 ps, -61.0 ps, -2.6 ps, 239) | `full_run`, 1f22af6 |
| Slice setup and hold, routed and extracted, SS and FF | 0 ps | -252.8 ps setup at SS, -52.5 ps hold at SS (-50.1 ps at FF), 324 slew misses | `full_run`, 1f22af6 |
| Bank cells (planned 22,000) | synthesized logic at most 66,000 | 46,215 synthesized, 54,848 final | `full_run`, 1f22af6 |
| Top cells (planned 16,000) | synthesized logic at most 48,000 | 39,076 synthesized, 48,713 final with port buffers, scan, tree and repair | `full_run`, 1f22af6 |
| SLVT share per level | at most 25% | bank 17.4%, top 6.3% | `full_run`, `make cell-mix` |
| Channel and region track use | at most 70% | 66.5% worst (west region, south row) on the routed wires | `release_run`, `make cuts-slice`, 65dd3ce |
| Bank utilization at floorplan | 53% | 52.2% | `runs.rst`, 0f70341 |
| Die area | bank at most 29,340 um2, slice at most 270,770 um2 | 29,047 um2, 268,088 um2 | sign-off goals, `full_run` |
| Static IR drop, bank | at most 0.75% | 0.53% VDD, 0.62% VSS | `full_run`, 1f22af6 |
| Static IR drop, slice | at most 2.25% | 4.02% VDD, 3.66% VSS | `full_run`, 1f22af6 |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.78% | `full_run`, 1f22af6 |
| Mutants caught | 85% of 30, 70% of 20 | bank 29 of 30, 19 of 20; slice 29 of 30, 20 of 20 (survivor 12 equivalent at the ports by reasoning) | `full_run`, 1f22af6 |
| Flat timing, both modes, SS and FF | met | func SS 9 setup misses (into banks 3 and 7 -307.4 ps), func FF 2 (-52.2 ps), hold met between the levels in func; shift fails the clock table only | `full_run`, 1f22af6 |
| DRC and LVS | clean | bank 0 DRC markers, 0 router violations, LVS pass; slice 0 DRC markers beyond a stock block's rules, 4 router violations, 1 short | `full_run`, 1f22af6 |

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
| `make model` | the protocol models (outside CI) |
| `make place-bank`, `make groute-slice` | the flow stages through placement and global route, each saving its database in `build/` |
| `make gds-bank`, `make views-bank-final` | the bank's back-end stages, GDS and timing views |
| `make eco-bank`, `make eco-route-bank` | the bank's two repair rounds on the routed wires and their routes, part of the chain since `bank_eco3` |
| `make cts-slice`, `make route-slice`, `make gds-slice` | the slice's clock tree, routing and GDS stages |
| `make eco-slice` | the slice's repair on the routed wires and its route, outside the chain |
| `make handoff` | the hand-off views of both levels and their manifest, from the final databases, in `build/handoff` |
| `make bus-report` | the bus tables of `doc/bus_stations.rst` (generated), with per-bus flat timing |
| `make cuts-slice` | track use of the routed slice across the bus plan's cuts |
| `make four-state`, `make scan-sim-bank`, `make scan-sim-slice`, `make flat-timing` | the project's own sign-off scripts |
| `make cell-mix` | SLVT share and utilization of each level's final (else placed) database |
| `make signoff` | both levels to GDS from a clean checkout, the full `signoff run` of each level and every own check, with the results in `build/signoff_runs/steps` (about 4 hours 20 minutes at 8 threads in the release run; the bank's ECO rounds, in the chain since, add about an hour by the stage times of `bank_eco3`) |
| `make picture` | the layout pictures in `runs/`, from each level's final GDS |

The test command of CI is `make ci`.

## Own checks

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure, and each is seen to fail on the cases in `tests/cases/`.

| Script | What it checks | Last result |
|---|---|---|
| `scripts/four_state.sh` | Icarus run of the slice RTL: no control output unknown from each reset's live cycle | pass (`release_run`, 712510c) |
| `scripts/scan_sim.py` | every chain traced in the netlist and shifted in Verilator with the kit's cell models | pass on the release databases: bank 7,529 flops; slice 10 chains (14,583 and 78 top flops, 7,529 a bank) |
| `scripts/flat_timing.tcl` | both levels' netlists and parasitics, each bank copy, func and shift at SS and FF, and the clock at each bank's port registers against the top's (30 ps at most) | fail on the release databases: func SS 7 setup misses, func FF 2; shift SS and FF on the clock table only (banks 78 to 92 ps after the top's scan neighbours at FF); every bank within 18.1 ps in func |
| `scripts/check_floorplan.tcl`, `scripts/flow_cell_mix.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share | bank pass in CI; cell mix pass on the release databases |

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking.
- `doc/interface.rst`: ports, records, registers, resets and ordering.
- `doc/bus_plan.rst`: the long buses, their track budgets, the bank port budgets and what was measured.
- `doc/bus_stations.rst`: the buses as built, generated by `make bus-report`.
- `doc/integration.rst`: what chip integration needs to place and time the slice.
- `doc/design_review.rst`: the review findings and later changes, with their fixes and tests.
- `doc/model.rst`: the protocol models and what they found.
- `tb/mutants.rst`: the mutants that the testbench caught late or does not catch, with the reasons.
- `runs/`: the run table, the records of the runs that decided something, the sign-off figures (`signoff.csv`: the slice's from the release run, the bank's from `bank_eco3`) and the layout pictures.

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
built the bank's ECO into both levels. The later ones come from the runs
named, each started from a release database in a build folder of its own.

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
  at one register a select. At global route the bank reads -44.9 ps
  against the release run's -55.5 ps, with the key compare group at -18.1
  ps. Its route and sign-off have not run.
- A partial placement blockage beside the request and response pins
  (`slice_edge`) took the release run's slice to 2 router violations, none
  at the west edge, but cost 15 ps of input hold. The full run routed the
  west edge clean without it, so it is not in the flow.
- Spread request pins and an 80 um limit on long wires were run on the
  slice (`slice_ports`). Together they did not converge in detailed
  routing. The spread pins alone read like the release run at global route
  (-85.0 ps setup, hold -23.6 ps), but their detailed route still had
  1,337 violations after fourteen passes, against 143 in the release run. A
  four-track layout read worse at global route. Neither change is in the
  flow.

## Open

- Slice setup. The lookup lanes into banks 3 and 7 miss by 252.8 ps at SS
  in the full run's sign-off and by 307.4 ps in flat timing, and banks 2
  and 6 by 199.4 ps. About 200 ps of each flat figure are hold buffers
  that the bank's ECO put on its lane inputs, which met hold against the
  bank's input budgets. The bus plan (section 5.4) finds the lookup lanes,
  configuration, payload and fill broadcast crossings 177 to 296 ps over
  their budgets even with the clock in place, so DR-12 stays open. The
  proposed bank budgets would move the misses into the bank (bus plan,
  section 5.3), so they are not applied.
- Slice hold. In the full run 1 to 13 request inputs miss by up to 52.5 ps
  at SS and 50.1 ps at FF (41 to 53 inputs and 103.5 ps in the release
  run), because their registers take the clock after the reference pin
  that the input delays count from, and the 5% derates act on about 700 ps
  of clock latency that no common path cancels. Buffer chains at the
  register inputs met hold in four trials of the clock-tree stage but cost
  up to 350 ps of setup, where legalization at the crowded west edge spread
  them, and 47 hash, target, fill and evict registers have no setup slack
  to give (`slice_input_hold`).
- Repair on the routed wires at the slice. The slice's ECO stage is not in
  the chain, because its route routed every net again with the kept wires
  in place (717,848 violations a tenth into its first pass). Its 324 slew
  misses therefore stay, and `scan_out[8]` still meets logic with no
  buffer. The bank's ECO is in the chain since `bank_eco3`, which clears
  every wire in its first round and so avoids the DRT-1231 stop.
- Slice routing and LVS. The full run's route left 4 violations, M4
  spacing at the east edges of banks 3 and 7 and an M6 short between
  `oe_data[1004]` and `pl_e[629]` beside bank 2, which is also the one LVS
  short. DRC has no marker beyond a stock block's rules. The release run's
  128 violations and 19 shorts at the west edge did not recur.
- Slice port skew. 8 of 2,027 port registers, the outputs of header
  station 2, stand 46.7 ps after the mean at SS, against 42 ps. In the
  release run the same registers stood 35.6 ps before it. The change came
  with the bank views of the ECO, and its cause in the tree is not traced.
- Slice IR drop, 4.02% against 2.25%, at header station 1 and the mouth of
  channel 1. The grid is that of the sixth run (4.23%). M5 pairs at 2.7 um estimated 1.23% in
  channel 1 but did not route (seventh run), and wider pairs at 5.4 um
  estimated 1.86% on the same estimate, which read 2.60% where sign-off read
  4.23%. No grid that both routes and meets the limit has been found.
- Bank. With the two ECO rounds (`bank_eco3`), setup misses by 89.4 ps on
  a bypass select register of the pending key that drives the 128 bits of
  its way through a BUFx24 and a long wire into the key compare. Synthesis
  had merged the select's copies (design review LC-8) back into it. The
  copies are kept since `bank_lc8`, which takes that group from -55.5 to
  -18.1 ps at global route, but no route has run on them. The outputs
  miss by 78.1 ps on the tapped fill broadcast and on crossings with one repeater over about 175 um, and 95
  pins miss the slew limit. Both setup figures are worse than the release
  run's (-81.0 and -61.0 ps), because the repair's estimate read about 45
  ps better than the new route. The wire estimate reads the bank's global
  route 31 ps optimistic on average (`rc_correlation`, target 20 ps).
- Flat timing fails in func on the setup misses above, and in shift on its
  clock table, where every bank stands 81 to 96 ps after the top's scan
  neighbours at FF while setup and hold pass.
- Later RTL changes. After the freeze at ce2d12f: a3abfc0 starts the bank's
  assertions after eight cycles of reset (gate simulation), 3225d77 and
  1788e0d copy the pending-key and bypass selects (LC-7, LC-8, bank setup),
  edd2a32 assigns those copies element by element for the four-state
  run's Icarus compile, and the bypass select copies became kept register
  instances after a review found them merged in the netlist (LR-3,
  `bank_lc8`). The assertions stay out of synthesis.
- Mutants. Bank mutants 6 and 102 survive (no specified behaviour tells them
  apart), and slice mutant 12 is equivalent at the ports. The kill of bank
  mutant 17 depends on where the looked-up flow sits in the request train,
  so a change to the bank's pipeline can lose it without failing a run. The
  testbench mutants document gives the reasons.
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
- The top's clk chain holds 14,583 flops against 7,529 in a bank, so it sets
  the shift time.

The pictures above and in `runs/` are drawn by `make picture`.
