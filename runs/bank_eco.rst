.. ============================================================================
.. bank_eco.rst
.. Run record
.. ============================================================================

Bank ECO on routed wires
========================

1 Cause
=======

No repair had run on the routed bank of c90280b (``bank_route``). Setup
missed by 172.8 ps at SS (pending-key logic driving SRAM write data through
a buffer tree of fanout 67), the feedthroughs by 117.4 ps and hold by
19.2 ps at FF, with 269 slews over 320 ps.

2 Fix
=====

Three stages now follow the detailed route (3738f7b). The routed database is
extracted in a session of its own (extract.tcl), eco.tcl repairs on that
SPEF, and the bank is routed again from its guides. The repair places a
repeater every 100 um of wire, repairs setup at SS and hold at FF with 5 ps
of margin, and legalizes only new and resized cells, the others being
locked (largest move 17.3 um). It added 1,869 buffers for slew and load,
27 for setup and 1,276 for hold, resized 3,206 cells (1,823 of them to
another threshold voltage) and cloned 8.

Edited nets were estimated from Steiner trees, because the guides kept in
the routed database reach only some pins of a few nets (RSZ-0074, then
GRT-0703). A detailed route of the edited nets alone stopped after about
10 minutes with DRT-1231 at a pin of a net the repair had not touched
(u_lookup/selected_state[54]), so every wire is cleared after the
incremental global route and the bank is routed afresh from the guides.
With the wires cleared before that route ended, it spent over 10 minutes
in maze routing and was stopped. The route of the result took 85 minutes
at 4 threads (peak 12.9 GB)::

  Number of violations = 29027, 8706, 7517, 896, ... 2

3 Results
=========

The two full sign-off runs (build/signoff_bank_f and build/signoff_bank_g)
are compared in the following table.

=========================  ======================  ======================
Figure                     Before (c90280b)        After (3738f7b)
=========================  ======================  ======================
Setup at SS, registers     -172.8 ps, 886 ends     -120.4 ps, 657 ends
Output setup at SS         -117.4 ps, 920 ends     -162.0 ps, 871 ends
Setup at TT                -17.7 ps                -23.0 ps
Hold at FF                 -19.2 ps, 635 ends      -0.35 ps, 1 end
Slew misses at SS          269, worst 446 ps       46, worst 444 ps
Router violations          2                       2
DRC markers and shorts     0 and 0                 0 and 0
IR drop, VDD and VSS       1.24% and 1.24%         1.39% and 1.23%
Cells without fill         52,382                  55,562
Cell area                  7,555 um2               8,147 um2
SLVT share                 20.5%                   22.4%
=========================  ======================  ======================

The outline and the 2,879 signal pins of the new abstract equal the old
ones. Its obstructions grew from 176.675 to 176.819 um in height.

4 Left open
===========

The Steiner estimate read -13 ps after the repair where extraction reads
-162 ps, so long edited nets were under-buffered (the feedthrough from
mc_e_ready to mc_w_ready, wire14627). A second round on the ECO's own
extraction is next. The two M4 violations cannot be routed away: pin
rd_out[0] of each upper state SRAM lies 0.048 um above that SRAM's edge,
and the lower SRAM's full M4 obstruction counts as wide metal, which needs
0.072 um. The stacked SRAMs need a gap of one M4 pitch (macros.tcl), which
means a run from the macro stage. IR drop was not worked on.
