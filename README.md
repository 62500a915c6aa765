# Mykonos-FSC flow-state cache slice

`fsc_slice` is the flow-state cache slice of a 12.8 Tb/s switch in ASAP7 at
1.19 GHz. It serves the connection-tracking lookups of two 800GbE ingress
pipelines, one request per port per cycle, from eight hardened bank partitions
(`fsc_bank`, nine SRAMs each, 72 in all) and fetches unknown flows from the
external flow table over the miss, fill and evict channels on the east edge.
The 512-bit header bus of the pipelines crosses the slice in exactly two
cycles.

![Slice after its clock tree: eight banks (blue) and the top-level cells (orange)](runs/slice_place.png)

The design is **not signed off**. Both levels are placed on their designed
floorplan. The bank is routed to 2 router violations, with a GDS, hand-off
views and a full `signoff run` (SIGNOFF FAIL only on the stale pending rows
that this run cleared; the misses left are on `signoff/pending`). The slice
has no detailed route, GDS or full sign-off run yet. RTL is frozen at
ce2d12f.

## Targets and results

Each measured figure names the run record in `runs/` and the commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained requests per 1,000 cycles | at least 1,990 | 1,997 | bench `workload`, f12cac1 |
| Hit latency, pin to pin | at most 10 cycles | 9 | bench `latency`, f12cac1 |
| Header latency, pin to pin | exactly 2 cycles | 2 | bench `workload`, f12cac1 |
| Bank setup slack at SS, placed, ideal clocks | within 5% (-42 ps) | -30.6 ps | `bank_route`, ea1af73 |
| Slice setup slack at SS, placed, top's own paths | within 5% (-42 ps) | -6.3 ps | `slice_place_rtl`, 927180c |
| Slice setup and hold at SS, global route | 0 ps | -461.3 ps setup, -37.1 ps hold, overflow 13,509 | `slice_tracks`, ce2d12f |
| Bank setup and hold at SS and FF, routed | 0 ps | -172.8 ps setup, -19.2 ps hold | `bank_route`, c90280b |
| Bank cells (planned 22,000) | synthesized logic at most 66,000 | 45,976 synthesized, 48,122 placed | `runs.rst`, 0f70341 |
| Top cells (planned 16,000) | synthesized logic at most 48,000 | 43,399 placed with scan and repair | `slice_place_rtl`, 927180c |
| SLVT share per level | at most 25% | bank 17.8%, top 0.0% | `runs.rst`, `slice_place_rtl` |
| Channel and region track use | at most 70% | 62.5% worst (central channel, column 2) with 12.00 um channels; not measured on the 10.53 um channels of `slice_tracks` | `slice_bands` |
| Bank utilization at floorplan | 53% | 52.2% | `runs.rst`, 0f70341 |
| Static IR drop, bank | at most 0.75% | 1.24% VDD, 1.24% VSS | `bank_route`, c90280b |
| Static IR drop, slice | at most 2.25% | not run | |
| Line and branch coverage | at least 90% | bank 100% and 100% (0f70341), slice 99.72% and 99.53% (ce2d12f) | `make signoff-coverage` |
| Mutants caught | 85% of 30, 70% of 20 | bank 27 of 30, 17 of 20 (0f70341); slice 29 of 30, 19 of 20 (ce2d12f) | `make signoff-function` |
| Flat timing, both modes, SS and FF | met | not run (no routed slice) | |
| DRC and LVS | clean | bank 0 DRC markers and 0 shorts in sign-off, 2 router violations (M4 spacing at the state SRAMs' abutment); slice not routed | `bank_route`, c90280b |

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
| `make cts-slice`, `make route-slice` | the slice's clock tree and routing stages |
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
| `scripts/scan_sim.py` | every chain traced in the netlist and shifted in Verilator with the kit's cell models | bank pass (7,497 flops, placed at 0f70341); slice pass on its placed database (10 chains, 14,583 and 78 top flops), with the tie buffer on its scan_out ports removed as da0ac95 does; no routed slice yet |
| `scripts/flat_timing.tcl` | both levels' netlists and parasitics, each bank copy, func and shift at SS and FF | not run: no routed slice |
| `scripts/check_floorplan.tcl`, `scripts/flow_cell_mix.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers, SLVT share | bank pass in CI |

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking.
- `doc/interface.rst`: ports, records, registers, resets and ordering.
- `doc/bus_plan.rst`: the long buses, their track budgets, the bank port budgets and what was measured.
- `doc/design_review.rst`: the review findings and later changes, with their fixes and tests.
- `doc/model.rst`: the protocol models and what they found.
- `runs/`: the run table and the records of the runs that decided something.

## Open

- Bank timing, slew and IR (`bank_route`). The routed bank misses setup by
  172.8 ps at SS (pending-key logic driving SRAM write data), output setup
  by 117.4 ps and hold by 19.2 ps at FF, with 269 slew misses, because no
  repair ran on routed wires yet. Two M4 spacing violations remain where the
  stacked state SRAMs meet. IR drop (1.24%) needs denser M5 and M6 straps.
- Slice back end (`slice_tracks`, ce2d12f). The bank origins now lie on the
  slice's tracks (25,385 pin shapes checked, none off), and the region trees
  and bank clock pins are balanced to within 29 ps of each other at SS, but
  registers still arrive between 487 and 1,009 ps and hold repair adds 7,076
  buffers. Global route overflows by 13,509 (over bank column 0, the west
  region and the central channel), with setup at -461.3 ps and hold at
  -37.1 ps, so detailed routing has not started. The vertical channels are
  now 10.53 um wide, and their bands were not measured again. No GDS, SPEF
  or full sign-off run yet, so flat timing has not run.
- Paths between the top and the banks. On the bank's views after its tree the
  fill broadcast into column 0 misses by 192.6 ps. The bus plan's budgets
  (DR-6, DR-11, DR-12) are confirmed only by flat timing on routed levels.
- The top's clk chain holds 14,583 flops against 7,497 in a bank, so it sets
  the shift time.
- Slice mutant 96 (a bank's forced scan request held for one cycle only,
  `scan_force` stuck at 0 in `u_bank4`) survives the run at ce2d12f. The
  aging run's own-slot check saw every forced scan of bank 4 issue in its
  own cycle (stale flows aged 446, 512, 512 and 513 cycles apart against the
  bound of 576), so nothing blocks a forced slot there. A better test must
  block the forced slot (key buffer or evict buffer full at the window)
  often enough that a lost window shows. Slice mutant 12 (the
  initialisation walk visits sets in another order) is equivalent at the
  ports.
- RTL is frozen at ce2d12f. The last change made the miss and evict merge
  follow the design specification (section 3.5): a source served alone takes
  the turn, and an idle station or port grants by the turn, so a backlog in
  either row passes every second cycle (order run, miss pace 2 and 2).

The figures of the slice rest on the typical-only SRAM views, derated by 10%,
and on the bank's views of a layout that misses timing, so they are
estimates. The picture above is drawn by `make picture`.
