.. ============================================================================
.. bank_route.rst
.. Run record
.. ============================================================================

Bank route: pin channels kept for the SRAMs
===========================================

The bank at 164.00 x 177.12 um (pins of the committed pins.tcl) was taken
from its placement through back.mk to GDS and views at 8 threads, with the
flow of c90280b.

Cause
-----

A global route of the earlier placement at a layer adjustment of 0.20 on M2
to M6 left 13,285 overflows after three rounds, 9,117 of them over the SRAM
wall (almost all horizontal, on M6) and 3,346 at the foot of the middle pin
channel. The placer had filled the pin channels with 9,032 cells, among them
4,801 of the pending-key logic and 1,442 of the lookup. Their nets crossed
the wall between channels on M6, which over the wall also carries the 575
feedthroughs. The feedthrough buffers stood within 0.3 um of their own
track, so the crossings themselves ran straight. M6 use over the wall on
the guides, in um of wire::

  feedthroughs (575)                   38,772
  other logic (777 nets)               23,184
  SRAM nets (586)                      13,284
  clock                                   277

Fix
---

Global placement now runs with partial blockages over the three pin
channels (20%) and their feet (50%, 8.64 um high). They are removed before
repair, so hold buffers can still use the channels. The channels then held
2,789 cells, and the same route left 163 overflows. The back-end global
route uses an adjustment of 0.15 and converged with no overflow. The
detailed route converged as follows::

  Iteration   Violations   Time
  0           27,044       7 min 53 s
  1            6,734       7 min 37 s
  2            5,611       5 min 42 s
  3              392       2 min 49 s
  4               26       36 s
  end              2       29 min 32 s in all

The two left are M4 spacing at the abutment of the stacked state SRAMs
(sram_state[192] at 71.734, 132.984 um and sram_state[64] at 92.264,
132.984 um).

Results
-------

Before is the 163.84 um layout of ``bank_backend``, after is this run. Slack
is at SS and hold at FF, from the full sign-off run::

  Figure                     Before              After
  overflow, placement 0.20   13,285              163
  router violations          32,969 (stopped)    2
  setup (ps)                 -442.1, 774 ends    -172.8, 886 ends
  output setup (ps)          -227.1              -117.4
  hold (ps)                  -74.9, 1,552 ends   -19.2, 635 ends
  clock slew at TT           307.6 ps            passes
  slew misses at SS          1,201               269, worst 446 ps
  DRC markers (62 windows)   1,956               0
  shorts                     377                 0
  IR drop VDD / VSS          1.24 / 1.15 %       1.24 / 1.24 %
  cells without fill         52,462              52,382
  hold buffers               3,913               2,835
  power                      86.5 mW             87.2 mW

The full sign-off run ended SIGNOFF FAIL with 20 checks passed. Structure,
drc, lvs, clocks and the port buffers failed only because their pending
rows no longer matched a miss, and those rows are gone. Open are routing,
ir, slack, record and the slew misses, each on the pending list.

Not done: a timing repair on routed wires (the setup misses are mostly
pending-key logic driving SRAM write data, with slews up to 446 ps), the two
M4 violations, denser straps for IR, and a recorded run.

The picture ``bank_place.png`` shows the placement with the blockages (SRAMs
blue, pending-key cells red, other cells orange).
