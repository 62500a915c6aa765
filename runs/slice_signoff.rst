.. ============================================================================
.. slice_signoff.rst
.. Run record
.. ============================================================================

Slice detailed route and first full sign-off run
=================================================

1 Fourth run, routed
====================

The fourth run of ``slice_mouth`` (d83c98b, RTL ce2d12f, the bank's views of
c90280b) was routed on M2 to M7 with 8 threads in 60 minutes. The router
converged to 203 violations in its 16 iterations::

  Number of violations = 25079, 4951, 3799, 400, 267, 244, ... 204, 203

Every violation lies on the east edge of column 1 (x 369.6 um) or the west
edge of column 3 (x 554.7 um), as M4 to M7 spacing and M6 shorts to VSS. A
pair of the top's M7 straps stood right on those two bank edges (offset
2.7 um, pitch 10.8 um), and its M6 stubs came within 0.1 um of the bank pins
on the same tracks. In channel 1 the pair stood 1.7 um from the edge and
routed clean. The grid now starts its M7 pairs at 7.1 um, which keeps every
pair about 1 um from each bank edge (101881a).

Extracted at SS, setup misses by 236.1 ps (TNS -49.4 ns) and hold by
37.4 ps. The routed wires were counted across the cuts of the bus plan, and
every band is within 70% (worst 60.6%, channel 2 in the south row). Flat
timing across both levels ran in both modes at SS and FF on this layout (bus
plan, section 7).

2 First full sign-off run
=========================

``signoff run signoff/fsc_slice.toml`` on the fourth run (build/signoff_slice_r4)
was stopped in its DRC, after 26 minutes, because its memory with the
detailed route of the fifth run beside it had already cost that route one
start (the kernel ended it). Every other check had reported. Its findings
and what followed are listed below.

=====================  =========================================  ==========================================
Check                  Finding                                    Follow-up
=====================  =========================================  ==========================================
structure              78 constant outputs, 193 unread inputs     listed under [[allow]] from the interface
                                                                  specification (zero and ignored fields)
crossings              590 crossings without an entry             six [[crossing]] entries (7df7553)
equiv, rtl             14,661 registers differ (scan)             [[inserted]] for the scan ports (7df7553)
gatesim                every run stops at time 0 on a bank        open (section 4)
                       assertion
slack, shift mode      time_gray -2.18 ns, hclk to clk hold       constraint errors, fixed in the SDC
                       -548 ps, scan_out[9] hold -437 ps          (456d7a9)
slack, func mode       setup -236.1 ps (lookup lane 1 to bank     open
                       3), hold -37.4 ps, pulse width -42.6 ps
electrical             608 slew misses at SS (worst 796 ps)       open, no repair after routing
lvs                    15 shorts, the router's violations         fifth run
macros                 obstructions of the new bank abstract      fifth run reads the same abstract
ir                     7.0% on VDD, 7.4% on VSS (at most 2.25%)   open
=====================  =========================================  ==========================================

3 Fifth run
===========

The fifth run repeats the fourth from the grid stage with the M7 offset of
7.1 um and the constraints of 78b29ce (the shift-mode fixes of 456d7a9 came
after its placement and touch only the ports of chain 9 in functional
mode). It used the bank's views of c90280b and merges the GDS of the
ECO'd bank (``bank_eco``). Its first detailed route was ended by the kernel
for memory, beside the sign-off run of section 2, and was started again.
The route converged to 2 violations, both on oe_data[1060] at the west edge
of bank 2 (an M6 short with the bank and with om_data[732])::

  Number of violations = 23816, 4537, 3404, 196, 46, 38, 36, 35, 35, 2, 2

The fourth and fifth runs are compared in the following table.

==========================  ==============  ==============
Figure                      Fourth run      Fifth run
==========================  ==============  ==============
Placed WNS (ps)             -116.7          -114.8
Hold buffers                1,533           1,495
Global route, WNS (ps)      -256.4          -298.0
Router violations           203             2
Final setup WNS at SS (ps)  -236.1          -277.7
Final setup TNS (ps)        -49,362         -39,802
Final hold WNS (ps)         -37.4           -35.4
Worst routed band           60.6%           65.6%
==========================  ==============  ==============

4 Second full sign-off run
==========================

``signoff run signoff/fsc_slice.toml`` on the fifth run (build/signoff_slice_r5)
read the bank through its ECO'd views and GDS. The checks that failed in the
first run on the configuration now pass (structure, equiv, rtl,
crossings). The misses are listed in the following table.

=====================  ======================================================
Check                  Finding
=====================  ======================================================
gatesim                every run stops at time 0 on a bank assertion
slack                  setup -248.2 ps at SS (reset fan-out to the station
                       of bank 3), hold -42.1 ps at FF (fill rows into bank
                       7), shift hold -501.6 ps from hclk to the gated core
                       registers (a constraint error, fixed in ec9e045)
electrical             684 slew misses at SS, 552 ports without a buffer
routing, lvs           2 M6 violations and 1 short on oe_data[1060] at bank
                       2, and 7 shorts at the banks' feedthrough pins
macros                 the ECO'd bank's abstract differs in its obstructions
ir                     6.75% on VDD and 7.34% on VSS at bank 7
drc                    passes on 548 of the die's 2,738 windows (301,467
                       markers in the 18 rules that stock blocks break too)
=====================  ======================================================

The run gave no verdict line. Its last check, the timing audit of shift
mode at SS, where every clock gate has a clock of its own (95 clocks), was
still running after 70 minutes and was stopped with the session. All other
checks had reported. The 7 feedthrough shorts were not traced further. The
slice was routed on the bank's abstract from before its ECO, and the GDS
merges the ECO'd bank, so the two disagree where the bank was routed again.

5 Third full sign-off run
=========================

Two faults stood between the second run and a verdict, and both were fixed
in a3abfc0. The gate simulation of the slice builds the bank from its RTL
and starts every flop at a random value (``+verilator+rand+reset``), so the
bank's assertions fired on start values at time 0. A guard that started
them at the first reset cycle still stopped 36 of 96 runs at 2 ns, where
the reset pipeline of the slice carried a pulse of its own start values
into a bank ahead of the real reset::

  [2000] %Error: fsc_bank_pending.sv:177: Assertion failed in fsc_tb.dut.u_u_bank2.u_pending_key

The assertions now start after eight cycles of reset, which only the real
reset gives (the bench holds it for at least 16 cycles), and they stay out
of synthesis. The shift-mode audit walked every pair of the 95 gate clocks.
Shift mode now has one clock over all gate outputs, which times the same
paths, and the audit ends in 20 minutes.

``signoff run signoff/fsc_slice.toml`` on the fifth run (build/signoff_slice_r5b,
a3abfc0) then completed in 52 minutes, 26 of them in DRC, with the verdict line::

  SIGNOFF FAIL fsc_slice (not signed off): 21 passed; failed: clocks, levels, record;
  open: macros, routing, ir, lvs, slack, electrical

Gate simulation now passes all 24 runs, and with the audit finished the
clocks check reported for the first time. The misses new to this run are
listed in the following table. The others are those of section 4.

=====================  ======================================================
Check                  Finding
=====================  ======================================================
clocks                 clock slew up to 270.8 ps at TT on the fill
                       distribution's row 0 data flops (68 pins, at most
                       60 ps), port-register skew up to 59.1 ps at
                       evict_valid (at most 42 ps)
levels                 the bank's sign-off report is older than the RTL
                       change of a3abfc0, so the bank runs again
record                 runs/signoff.csv has no row for the slice yet
=====================  ======================================================

6 Left open
===========

Slew and hold were not repaired on routed wires, and the static drop of the
slice at the bumps is three times its limit. The sixth run (``slice_repair``)
takes both on.
