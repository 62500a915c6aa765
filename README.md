# Mykonos-FSC flow-state cache slice

`fsc_slice` is the flow-state cache slice of a 12.8 Tb/s switch in ASAP7 at
1.19 GHz. It serves the connection-tracking lookups of two 800GbE ingress
pipelines, one request per port per cycle, from eight hardened bank partitions
(`fsc_bank`, nine SRAMs each, 72 in all) and fetches unknown flows from the
external flow table over the miss, fill and evict channels on the east edge.
The 512-bit header bus of the pipelines crosses the slice in exactly two
cycles.

![Slice after its global route (fifth run): eight banks (blue) and the top-level cells (orange)](runs/slice_place.png)

The design is **not signed off**. Both levels are routed to GDS from
committed scripts. The bank has had a full `signoff run`, and the slice's
full run reported every check but its last, the shift-mode timing audit at
SS. Every miss found is on `signoff/pending`. The bank, repaired by an ECO on its routed wires, ends
SIGNOFF OPEN with 2 router violations, setup misses and IR drop over its
limit (`bank_eco`). The slice routes to 2 router violations (`slice_signoff`),
and its sign-off run is summarised under Open. Flat timing across both
levels has run in both modes at SS and FF. RTL is frozen at ce2d12f.

## Targets and results

Each measured figure names the run record in `runs/` and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests per 1,000 cycles | at least 1,990 | 1,997 | bench `workload`, f12cac1 |
| Hit latency, pin to pin | at most 10 cycles | 9 | bench `latency`, f12cac1 |
| Header latency, pin to pin | exactly 2 cycles | 2 | bench `workload`, f12cac1 |
| Bank setup slack at SS, placed, ideal clocks | within 5% (-42 ps) | -30.6 ps | `bank_route`, ea1af73 |
| Slice setup slack at SS, placed, top's own paths | within 5% (-42 ps) | -6.3 ps | `slice_place_rtl`, 927180c |
| Slice setup and hold, routed and extracted | 0 ps | -248.2 ps setup at SS, -42.1 ps hold at FF, 684 slew misses | `slice_signoff`, 14c54b4 |
| Bank setup and hold at SS and FF, routed | 0 ps | -120.4 ps setup (outputs -162.0 ps), -0.35 ps hold | `bank_eco`, 3738f7b |
| Bank cells (planned 22,000) | synthesized logic at most 66,000 | 45,976 synthesized, 48,122 placed | `runs.rst`, 0f70341 |
| Top cells (planned 16,000) | synthesized logic at most 48,000 | 46,431 after global route with scan, tree and repair | `slice_signoff`, 14c54b4 |
| SLVT share per level | at most 25% | bank 22.4% (3738f7b), top 4.5% (14c54b4) | `bank_eco`, `slice_signoff` |
| Channel and region track use | at most 70% | 65.6% worst (west region, south row) on the routed wires of the 10.53 um channels | `slice_signoff`, 14c54b4 |
| Bank utilization at floorplan | 53% | 52.2% | `runs.rst`, 0f70341 |
| Static IR drop, bank | at most 0.75% | 1.39% VDD, 1.23% VSS | `bank_eco`, 3738f7b |
| Static IR drop, slice | at most 2.25% | 6.75% VDD, 7.34% VSS | `slice_signoff`, 14c54b4 |
| Line and branch coverage | at least 90% | bank 100% and 100% (0f70341), slice 99.72% and 99.53% (ce2d12f) | `make signoff-coverage` |
| Mutants caught | 85% of 30, 70% of 20 | bank 28 of 30, 17 of 20; slice 29 of 30, 20 of 20 (db99fdc) | `make signoff-function` |
| Flat timing, both modes, SS and FF | met | into the banks -317.0 ps setup at SS and -9.1 ps hold at FF, out of the banks -79.4 ps setup at SS (fourth slice run, bank of c90280b) | `slice_signoff`, bus plan section 7 |
| DRC and LVS | clean | bank 0 DRC markers and 0 shorts, 2 router violations (3738f7b); slice DRC passes (548 of 2,738 windows, no marker beyond a stock block's rules), 2 router violations and 8 shorts in the trace (14c54b4) | `bank_eco`, `slice_signoff` |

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
| `make model` | the protocol models (outside CI) |
| `make place-bank`, `make groute-slice` | the flow stages through placement and global route, each saving its database in `build/` |
| `make gds-bank`, `make views-bank-final` | the bank's back-end stages, GDS and hand-off views |
| `make cts-slice`, `make route-slice`, `make gds-slice` | the slice's clock tree, routing and GDS stages |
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
| `scripts/four_state.sh` | Icarus run of the slice RTL: no control output unknown from each reset's live cycle | pass |
| `scripts/scan_sim.py` | every chain traced in the netlist and shifted in Verilator with the kit's cell models | bank pass (7,497 flops, placed at 0f70341); slice pass on the routed fourth run with the ECO'd bank (10 chains, 14,583 and 78 top flops, 7,497 a bank, 777 s) |
| `scripts/flat_timing.tcl` | both levels' netlists and parasitics, each bank copy, func and shift at SS and FF | run on the fourth slice run and the bank of c90280b: fail in func at SS (10 misses) and FF (5), and in shift at FF (3); shift at SS passes |
| `scripts/check_floorplan.tcl`, `scripts/flow_cell_mix.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share | bank pass in CI |

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking.
- `doc/interface.rst`: ports, records, registers, resets and ordering.
- `doc/bus_plan.rst`: the long buses, their track budgets, the bank port budgets and what was measured.
- `doc/design_review.rst`: the review findings and later changes, with their fixes and tests.
- `doc/model.rst`: the protocol models and what they found.
- `runs/`: the run table and the records of the runs that decided something.

## Open

- Slice sign-off (`slice_signoff`, fifth run, 14c54b4). Lock, size,
  structure, design, equiv, rtl, bench, coverage, mutants, placement, grid
  and corners pass. Crossings, power, parasitics and DRC failed only on
  pending rows that had nothing left to cover, and those rows are removed.
  Open: gate
  simulation, slack, electrical (slew and port buffers), routing (2 M6
  violations and 1 short at bank 2), LVS (7 more shorts at the banks'
  feedthrough pins, not traced), the bank abstract's obstructions, and IR
  drop. The run's last check, the timing audit of shift mode at SS with its 95
  clocks (one per clock gate), was still running after 70 minutes when the
  work landed, so the run gave no verdict line.
- Slice timing. The paths that miss most are the lookup lanes into the far
  column (lane 1 to banks 3 and 7), the event registers between the
  stations and the counters, the reset fan-out to the stations and the
  header bus from station 1 to station 2. No repair ran on the slice's
  routed wires, so slew misses remain, and hold misses in the fill
  distribution. Flat timing puts the outer columns outside the bank port
  budgets (bus plan, section 7), so DR-12 stays open.
- Slice IR drop. With a source at each modelled bump, the drop is about
  three times the limit, so the M8 and M9 straps need to be denser or
  wider.
- Slice gate simulation. Every run stops at time 0 on an assertion in the
  bank RTL (evict unit, `avail <= 8`; lookup unit), most likely because it
  is checked on the flops' random start values before the top's reset
  registers assert the bank's reset. Not confirmed. Guarding the bank's
  assertions until their first reset is an RTL change that this report
  gives reason for.
- Bank (`bank_eco`). The ECO repaired on Steiner estimates of the edited
  nets, so setup still misses by 120.4 ps at SS and the feedthrough outputs
  by 162.0 ps, with 46 slew misses. A second round on the ECO's own
  extraction is next. The two M4 violations need a gap of one M4 pitch
  between the stacked state SRAMs, and IR drop (1.39%) needs denser straps.
- The slice was placed and routed on the bank's abstract and views from
  before its ECO (c90280b). The ECO'd abstract has the same outline and
  pins but taller obstructions, which the sign-off's macro check reports.
- The top's clk chain holds 14,583 flops against 7,497 in a bank, so it sets
  the shift time.
- Slice mutant 12 (the initialisation walk visits sets in another order) is
  equivalent at the ports. Bank mutants 6, 13, 104, 105 and 108 survive.
  Mutant 13 only costs throughput, and no run checks throughput while aging
  runs with key writes pending. The aging run catches a lost forced scan
  only while one new flow in five and a 4-cycle table keep the bank busy.
- RTL is frozen at ce2d12f. The last change made the miss and evict merge
  follow the design specification (section 3.5): a source served alone takes
  the turn, and an idle station or port grants by the turn, so a backlog in
  either row passes every second cycle (order run, miss pace 2 and 2).

The figures of the slice rest on the typical-only SRAM views, derated by 10%,
so they are estimates. The picture above is drawn by `make picture`.
