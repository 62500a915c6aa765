.. ============================================================================
.. full_run10.rst
.. Run record
.. ============================================================================

Full run 10: the bank of the own-slot mend, and the slice's west mouth
======================================================================

1 What was run
==============

Three runs shared the machine, with the bench and mutant runs of the own
slot mend beside them.

- ``full_run10`` bank: ``make signoff-bank-flow synth-slice`` from a clean
  clone at 83ff4d8 (the own-slot mend), at 8 threads a stage. Its detailed
  route was stopped in its eighteenth pass with 34 violations left, so no
  later stage, no bank view and no sign-off comes from this run.
- ``full_run10`` slice trial: the slice alone, in a clone at 91f7a89 with
  the slice files of the commit under trial, on the trial and clock-tree
  views of a bank of 91f7a89 run to its clock tree. The slice's top-level
  netlist does not depend on the bank's RTL. It ran placement, the clock
  tree and the global route of the clocked slice, to judge mends of the
  west mouth.
- The ECO's second slew repair (ebb5b1e) ran once, outside the chain, on
  the slice trial's placement-stage global route.

2 Bank
======

The bank's figures below are the flow's own reports (worst register setup
at SS on the flow's estimate).

==============================  ======  ================================
Stage                           Slack   Note
==============================  ======  ================================
Placement                       -30.7   TNS -9,738.6 ps, hold +12.4 ps
Clock tree                      -150.5  hold -34.9 ps
Global route                    -20.2   TNS -693.4 ps, hold -15.3 ps
Detailed route                  n/a     34 violations after 17 passes
==============================  ======  ================================

The detailed route passed 36,236, 12,440, 10,692, 1,743, 643, 389, 316,
274, 250, 248, 131, 103, 41, 35, 35, 34 and 34 violations in 17 passes
(3 h 6 min), and was stopped. The report after the tenth pass
puts 110 of its 131 markers between x 65 and 75 um and y 30 and 35 um, on
the evict unit's nets (shorts between ``u_evict`` nets on M2 and M3). In
``full_run9`` the bank of 0d376ec routed with none left in 38 minutes.
This run shared its cores with the slice trial and two bench builds, and
its passes took three to four times as long.

3 Slice west mouth
==================

The make signoff of 0d376ec found its 13 shorts and 6 named rule items
within 0.6 um of bank 0's south-west corner (``full_run9``, section 4).
The west region's rows end about 1 um short of the banks (row end caps at
x 29.92 um, bank 0 at x 31.104 um), so those markers lie in the free gap
between the rows and the banks, where the lanes turn into the central
channel.

Two mends were tried on the trial.

- A hard placement blockage 2 um wide along the mouth. The row end caps
  stand inside it, and the placement check failed on 134 cells, end caps
  and repair buffers inside it. It was dropped before it landed.
- The global route keeping half the tracks free beside each corner of the
  mouth (``mouth_corner_adjustment``, ebb5b1e). Over M2 to M7 up to the
  bank's edge, it wrapped the capacity of 71 gcell edges that a bank or a
  grid stripe already blocked round to 65,535 tracks (GRT-0113 and
  GRT-0114). Ending 1 um short of the banks, it still wrapped 4 edges on
  M7. Over M2 to M5 only it wrapped none, and the route ended with
  overflow::

    Total          7012220       1801008           25.68%             5 /  0 / 429

  The 14 edges of its congestion report all stand in the column just west
  of the mouth (x 29.07 to 29.64 um, y 177.3 to 190 um), each one track
  over its 15 to 27, with lane keys and request-lane nets on each. The
  route of the same placement without the adjustment has no overflow
  (``full_run9``).

The column at the mouth carries the lanes at its horizontal capacity, so
moving tracks within it moves the overflow with them. The adjustment was
taken out again (c41ecae). The mouth's shorts and rule items stay open
under their pending rows, and a mend needs more horizontal room at the
mouth or fewer nets through it.

4 Slice slew
============

The ECO now repairs slew a second time after its new cells are legalized,
both repairs with 20% margin (ebb5b1e). On the slice trial's
placement-stage global route, outside the chain, the step read 38 pins
over the limit after legalization and 0 after the second repair. It has
not run on a routed slice, so its effect on the routed slew is not known.

5 Bench
=======

The aging run's stream check and the bench were run on Verilator builds of
the working tree beside this record, at set 250 in bank 2 (594ba5b), and
in CI at 762630d. On the RTL of 91f7a89, with the same bench, the check
failed at spacing 3, starts -2 to 1::

  LATE aging_stream spacing 3 start -1: 6 idle flows of bank 2 left 16384 cycles after the write of CTRL.age_en

On 83ff4d8 all 72 cases of ``make bench-aging-stream-full`` passed::

  MEASURE aging_stream worst_latency_by_spacing_from_1 39 39 18 12 10 10 10 10
  MEASURE aging_stream worst_pass_cycles_by_spacing_from_1 1651 1651 1651 1396 1365 1367 1313 1318

At spacings 1 to 3 the stream queues behind itself, since a set takes a
read op every 3 cycles, and each lookup waited at most 3 cycles past that
contention. With both limits one cycle tighter (``+stream_tighten``) every
case failed. The aging run took 11.2 s. The twelve runs passed with hit
latency 10, 1,997 requests per 1,000 cycles and header latency 2, and the
latency run's own-slot cases (LR-7 to LR-12) stayed within 10 cycles.
CI's mutant draw of 762630d caught 30 of 30 and 19 of 20 in the bank and
28 of 30 and 20 of 20 in the slice.

6 Not run
=========

- No stage of the bank after its detailed route, so no bank views, bank
  sign-off, four-state run or bank scan shift simulation of 83ff4d8.
- No slice flow on the bank of 83ff4d8, no slice sign-off, no scan shift
  simulation of the slice, no flat timing on full databases and no
  gate-level runs of the final netlists.
- The slice trial's detailed route and ECO with the mends of this record.
