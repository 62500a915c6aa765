# Mykonos-FSC flow-state cache slice

`fsc_slice` is the flow-state cache slice of a 12.8 Tb/s switch in ASAP7 at
1.19 GHz. It serves the connection-tracking lookups of two 800GbE ingress
pipelines, one request per port per cycle, from eight hardened bank partitions
(`fsc_bank`, nine SRAMs each, 72 in all) and fetches unknown flows from the
external flow table over the miss, fill and evict channels on the east edge.
The 512-bit header bus of the pipelines crosses the slice in exactly two
cycles.

![Slice after its global route (sixth run): eight banks (blue) and the top-level cells (orange)](runs/slice_place.png)

The design is **not signed off**. Both levels have been routed to GDS
from committed scripts and signed off whole, with every miss on
`signoff/pending`. The bank ends SIGNOFF OPEN with 25 checks passed
(`bank_closure`, 166ad24, `build/so_bank_final`): routing and IR drop now
pass, and setup (-59.3 ps), output setup (-52.3 ps), hold (-3.6 ps) and
slew (236 pins) stay open. The slice's last whole run is still the sixth
(`slice_repair`, 246a119, `build/signoff_slice_r6`), SIGNOFF FAIL on DRC
with setup, hold, slew, routing, LVS, clock slew and IR drop open, on the
bank of 3738f7b. The seventh slice run (`slice_balance`) balanced the
banks' clocks against each other to 12 ps and cured the clock slew at
global route, but its detailed route did not converge with denser M5
straps, which were taken out again. The eighth run, with those straps back
and the bank counted at its view's middle clock-tree path, routes globally
with no overflow and puts every bank within 16 to 25 ps of the top's
registers in flat timing on its global routes; it has not been routed. Neither run reads the bank of `bank_closure`, whose
feedthrough pins moved, so the next slice run must start from its
floorplan. RTL is frozen at ce2d12f, with the later changes listed under
Open.

## Targets and results

Each measured figure names the run record in `runs/` and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests per 1,000 cycles | at least 1,990 | 1,997 | bench `workload`, f12cac1 |
| Hit latency, pin to pin | at most 10 cycles | 9 | bench `latency`, f12cac1 |
| Header latency, pin to pin | exactly 2 cycles | 2 | bench `workload`, f12cac1 |
| Bank setup slack at SS, placed, ideal clocks | within 5% (-42 ps) | -30.6 ps | `bank_route`, ea1af73 |
| Slice setup slack at SS, placed, top's own paths | within 5% (-42 ps) | -6.3 ps | `slice_place_rtl`, 927180c |
| Slice setup and hold, routed and extracted | 0 ps | -181.5 ps setup at SS, -31.5 ps hold at FF, 411 slew misses | `slice_repair`, 246a119 |
| Bank setup and hold at SS and FF, routed | 0 ps | -59.3 ps setup (outputs -52.3 ps), -3.6 ps hold, 236 slew misses | `bank_closure`, 166ad24 |
| Bank cells (planned 22,000) | synthesized logic at most 66,000 | 45,976 synthesized, 48,122 placed | `runs.rst`, 0f70341 |
| Top cells (planned 16,000) | synthesized logic at most 48,000 | 48,065 after global route with port buffers, scan, tree and repair (39,076 synthesized) | `slice_repair`, 246a119 |
| SLVT share per level | at most 25% | bank 22.4% (3738f7b), top 4.9% (246a119) | `bank_eco`, `slice_repair` |
| Channel and region track use | at most 70% | 65.6% worst (west region, south row) on the routed wires of the 10.53 um channels, fifth run | `slice_signoff`, 14c54b4 |
| Bank utilization at floorplan | 53% | 52.2% | `runs.rst`, 0f70341 |
| Static IR drop, bank | at most 0.75% | 0.52% VDD, 0.56% VSS | `bank_closure`, 166ad24 |
| Static IR drop, slice | at most 2.25% | 4.23% VDD, 4.02% VSS | `slice_repair`, 246a119 |
| Line and branch coverage | at least 90% | bank 100% and 100%, slice 100% and 99.78% | clean-clone CI, edd2a32 |
| Mutants caught | 85% of 30, 70% of 20 | bank 29 of 30, 19 of 20; slice 29 of 30, 20 of 20 (one set aside, one proved equivalent) | `signoff --only mutants` (bank and slice), 0818c31 |
| Flat timing, both modes, SS and FF | met | into the banks -197.5 ps setup at SS and -48.2 ps hold at FF, out of the banks -122.9 ps setup at SS (sixth slice run, bank of 3738f7b) | `slice_repair`, bus plan section 7 |
| DRC and LVS | clean | bank 0 DRC markers, 0 router violations, LVS pass (166ad24); slice 19 DRC markers beyond a stock block's rules, 141 router violations and 1 short in the trace, all but a few on two repeater nets (246a119) | `bank_closure`, `slice_repair` |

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
| `make gds-bank`, `make views-bank-final` | the bank's back-end stages, GDS and hand-off views |
| `make cts-slice`, `make route-slice`, `make eco-slice`, `make gds-slice` | the slice's clock tree, routing, repair on the routed wires and GDS stages |
| `make handoff` | the hand-off views of both levels and their manifest, from the final databases, in `build/handoff` |
| `make bus-report` | the bus tables of `doc/bus_stations.rst` (generated), with per-bus flat timing |
| `make cuts-slice` | track use of the routed slice across the bus plan's cuts |
| `make four-state`, `make scan-sim-bank`, `make scan-sim-slice`, `make flat-timing` | the project's own sign-off scripts |
| `make cell-mix` | SLVT share and utilization of each level's final (else placed) database |
| `make signoff` | both levels to GDS from a clean checkout, the full `signoff run` of each level and every own check (hours) |

The test command of CI is `make ci`.

## Own checks

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure, and each is seen to fail on the cases in `tests/cases/`.

| Script | What it checks | Last result |
|---|---|---|
| `scripts/four_state.sh` | Icarus run of the slice RTL: no control output unknown from each reset's live cycle | pass (a3abfc0) |
| `scripts/scan_sim.py` | every chain traced in the netlist and shifted in Verilator with the kit's cell models | bank pass (7,497 flops, placed at 0f70341); slice pass on the routed sixth run with the ECO'd bank (10 chains, 14,583 and 78 top flops, 7,497 a bank, 883 s) |
| `scripts/flat_timing.tcl` | both levels' netlists and parasitics, each bank copy, func and shift at SS and FF, and the clock at each bank's port registers against the top's (30 ps at most) | run on the sixth slice run and the bank of 3738f7b: fail in func at SS (10 misses) and FF (3), and in shift at SS (2) and FF (3); on the seventh run at global route in func: fail at SS (16) and FF (8), every bank 39 to 81 ps early |
| `scripts/check_floorplan.tcl`, `scripts/flow_cell_mix.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share | bank pass in CI |

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking.
- `doc/interface.rst`: ports, records, registers, resets and ordering.
- `doc/bus_plan.rst`: the long buses, their track budgets, the bank port budgets and what was measured.
- `doc/bus_stations.rst`: the buses as built, generated by `make bus-report`.
- `doc/integration.rst`: what chip integration needs to place and time the slice.
- `doc/design_review.rst`: the review findings and later changes, with their fixes and tests.
- `doc/model.rst`: the protocol models and what they found.
- `tb/mutants.rst`: the mutants that the testbench caught late or does not catch, with the reasons.
- `runs/`: the run table and the records of the runs that decided something.

## Open

- Slice sign-off. The sixth run (`slice_repair`, `build/signoff_slice_r6`)
  is the last whole run: slack, electrical (411 slew misses), routing, DRC
  (19 markers at the router's violations), LVS, clock slew at TT on the fill
  distribution's row-0 flops and IR drop (4.23%) are open. The seventh run
  (`slice_balance`) has no routed database: its detailed route stopped at
  45,892 violations after three passes, most of them on M3, V3 and M4,
  at the via stacks of the denser M5 straps: the eighth run, without them,
  left 29,586 after its first pass (82,165 in the seventh).
- Slice clock. With the delay chains at the bank pins and the fitted wire
  estimate, the banks' registers stood within 12 ps of each other at global
  route (were 122 ps apart), but 52 to 81 ps early against the top's port
  registers, so flat timing fails every bank on its clock table (30 ps at
  most). With the bank counted at the middle of its view's clock-tree paths
  again, the eighth run's banks stand 16 to 25 ps early at SS and 15 to 21
  ps at FF, inside the 30 ps, and flat timing on its global routes passes at
  FF and misses 6 setup groups at SS (into bank 0 -203.7 ps on the fill
  broadcast). Re-balancing on the global routes could not be done in the
  stage (section 2 of `slice_balance`).
- Slice timing. At the seventh run's global route setup reads -261.7 ps
  (fill broadcast into banks 0 and 4) and hold -20.6 ps at the request
  inputs, where the tree stage's hold repair put two HB4xp67 cells on some
  inputs. The bus plan (section 5) finds the lookup lanes, configuration,
  payload and fill broadcast crossings 177 to 296 ps over their budgets even
  with the clock within 30 ps, and the response path from banks 3 and 7 6 to
  9 ps over the period, so DR-12 stays open. The proposed budgets are not yet
  in the sign-off configuration or the bank's constraints.
- Slice IR drop. M5 pairs of 0.216 um at 2.7 um in the channels halved the
  estimated drop in channel 1 but did not route. Wider straps at the 5.4 um
  pitch come next, since they add no via stacks.
- Slice routing. In the seventh run every repeater of a net between
  channels of one row stood at a channel mouth and no net spanned a bank
  in its row, with 673 edges of overflow left (was 1,849).
- The slice ECO stage (`flow/slice/eco.tcl`) ran on the sixth run's route up
  to its database (1,488 cells new or changed, 858 slew misses found); its
  route and the rest of the chain after it have not run.
- Bank (`bank_closure`). Setup -59.3 ps on a bypass-select copy into the key
  compare, outputs -52.3 ps on crossings with one repeater over 175 um,
  hold -3.6 ps on 20 scan inputs and 236 slew misses. Its ECO on the routed
  wires stopped in the route (DRT-1231) and is out of the chain. The wire
  estimate still reads the bank's global route 31 ps optimistic on average
  (`rc_correlation`, target 20 ps).
- Later RTL changes. After the freeze at ce2d12f: a3abfc0 starts the bank's
  assertions after eight cycles of reset (gate simulation), 3225d77 and
  1788e0d copy the pending-key and bypass selects (LC-7, LC-8, bank setup),
  and edd2a32 assigns those copies element by element for the four-state
  run's Icarus compile. The assertions stay out of synthesis.
- Mutants. The order run's bursts into one state SRAM (`order_one_sram`)
  kill bank mutant 103 and slice mutant 0, and the evict run's scan of
  three ways followed at once by a fill into way 2 (`evict_scan_then_fill`)
  kills bank mutant 17. Bank mutants 6 and 102 survive (no specified
  behaviour tells them apart), and slice mutant 12 is equivalent at the
  ports; the testbench mutants document gives the reasons.
- Rate at one miss in 20 (`workload_miss`, design review LR-2). With fills
  after 200 cycles the slice gives 1,897 to 1,988 requests per 1,000 cycles,
  and 1,943 to 1,998 after 150 cycles, against the goal of 1,990. A bank
  with no free miss entry holds all its lookups, hits included. `make
  bench-known-misses` runs the check, which fails on the current RTL.
- Header station split (design review LR-1). Station 1 to station 2 crosses
  three banks in one cycle, which the measured crossing delay does not fit.
- The top's clk chain holds 14,583 flops against 7,497 in a bank, so it sets
  the shift time.
- `make signoff` has not yet run end to end from a clean checkout, and the
  hand-off views and bus tables were written from the sixth run's databases.

The figures of the slice rest on the typical-only SRAM views, derated by 10%,
so they are estimates. The picture above is drawn by `make picture`.
