.. ============================================================================
.. bank_eco2.rst
.. Run record
.. ============================================================================

Second bank ECO on its own extraction
=====================================

1 Cause
=======

The first ECO (``bank_eco``) left setup at -120.4 ps at SS on pending-key
logic into SRAM write data, output setup at -162.0 ps on the feedthroughs,
hold at -0.35 ps at FF and 46 slews over 320 ps (build/signoff_bank_g).

The feedthroughs are the larger miss. Of the 1,510 outputs, 887 end a plain
buffer chain from an input port on the far edge, and 672 of these missed.
The first repair had put the chain's first buffer (``wire*``) near the
middle of the bank, so the port's own driver (BUFx4) pulled half the bank's
wire. On mc_e_ready, whose pin sits behind the key SRAM of way 3, that net
carries 47.6 fF and gives 160 ps of the 287 ps that the path takes, against
125 ps of budget::

  47.639  148.041  160.173  754.890 v mc_e_ready (in)
          418.861    0.000  754.890 v wire14627/A (BUFx12f_ASAP7_75t_SL)

The register paths were repaired on estimates that the extraction did not
bear out. repair_timing switches a database that counts as routed to
global-route parasitics, whatever the script sets, so the first round's
setup repair read edited nets from guides that reach only some of their
pins.

2 Fix
=====

A second round follows the first one's route. Its stages are listed in the
following table.

=====================  ==============  ====================================
Stage                  Script          Work
=====================  ==============  ====================================
5_4_eco_route_rc.spef  extract.tcl     Extraction of the first round
5_6_eco2.odb           eco.tcl         Chains, slew, setup and hold repair
5_6_eco2_grt.guide     guides.tcl      Global route without wires
5_7_eco2_route.odb     droute.tcl      Route of the cleared nets only
5_8_fill.odb           fill.tcl        Fillers and decaps
=====================  ==============  ====================================

eco.tcl takes its round from the environment (ECO_FEEDTHROUGH_SLACK,
ECO_WIRE_RC, ECO_SETUP_MARGIN and ECO_REROUTE), so the first round runs as
before. In the second round every feedthrough chain with less than 10 ps
of slack has its buffers spread evenly from pin to pin, with the first next
to the input pin and any spot on an SRAM moved to its nearer edge. Buffers
ahead of the output buffer become BUFx12f_ASAP7_75t_SL. In all, 845 chains
were spread and 2,279 buffers moved. The chains are dont-touch during the
repair, because their moved nets still carry the old extracted parasitics
in that session.

Their wires are cleared at once, so the database no longer counts as routed
and repair_timing stays on the Steiner estimate. Edited nets are estimated
at 0.022 kohm/um and 0.22 fF/um. That is the average resistance of M3 to M6
and about the capacitance that the extraction gives on the feedthrough nets
that were sampled (0.18 and 0.24 fF/um, 0.6 over an SRAM), a quarter above
the layer average. The figure was not calibrated on more nets. Setup is
repaired at SS with 10 ps of margin, hold at FF with 5 ps. The repair added
48 buffers for slew and wire length, 81 for setup and 125 for hold, resized
842 cells (510 of them to another threshold voltage), swapped pins on 82 and
cloned 24. Legalization moved 3,143 cells, the largest by 18.8 um.

Only the wires of edited nets are cleared (4,937 nets, 3,141 cells new,
resized or moved). The global router counts the remaining wires as
blockages, which halved its resources. Its incremental route was still
maze routing after 20 minutes, and a full route with the wires kept was
still removing overflow after 27 rounds. guides.tcl therefore clears every
wire in a session of its own, routes globally with ten overflow rounds
(147 overflows left, in 2.6 minutes) and writes the guides, which
droute.tcl reads with the database that still holds the wires. The router
keeps the routed nets in its first three passes (incremental rip-up).
droute.tcl can clear the wires named by a router stop and run again
(ROUTE_RETRIES), against the DRT-1231 stop of the first round.

3 Results
=========

The second round was run in build/bank_eco2 and signed off for slack and
electrical only (build/signoff_bank_eco2_part), and for IR drop in a run of
its own (build/signoff_bank_eco2_ir). To finish within the time
given, its detailed route was stopped after two passes
(ROUTE_END_ITERATION=1), with 7,098 violations left. The committed chain
routes to convergence. The two runs are compared in the following table.

=========================  ======================  ======================
Figure                     First ECO               Second ECO
                           (signoff_bank_g)        (signoff_bank_eco2_part)
=========================  ======================  ======================
Setup at SS, registers     -120.4 ps, 657 ends     -129.1 ps, 474 ends
Setup TNS at SS            -26.29 ns               -16.12 ns
Output setup at SS         -162.0 ps, 871 ends     -227.8 ps, 696 ends
Output TNS at SS           -15.57 ns               -24.25 ns
Setup at TT, registers     -23.0 ps, 27 ends       -0.56 ps, 1 end
Output setup at TT         -123.9 ps, 131 ends     -197.2 ps, 237 ends
Hold at FF                 -0.35 ps, 1 end         +4.33 ps
Slew misses at SS          46, worst 444 ps        62, worst 582 ps
Router violations          2                       7,098 (two passes)
Cells without fill         55,562                  55,840
IR drop, VDD and VSS       1.39% and 1.23%         1.54% and 1.44%
=========================  ======================  ======================

Register setup, TT and hold improved. The feedthroughs got worse, although
175 fewer outputs miss. The worst are the four-buffer chains of mc_e_data
and ec_e_data, whose pins lie in the band of the SRAM wall (y from 91 to
175 um), where the only free channels are at x of 18 to 38, 72 to 92 and
126 to 146 um. The even spacing put their two middle buffers on SRAMs.
clear_spot moves a spot to the nearer edge of one SRAM at a time, so a spot
moved off one SRAM could land on the SRAM abutting it, and legalization
then put place3998 at 36 um and wire13991 at 127 um. That leaves 91 um and
55.6 fF for one BUFx12f, on a route not yet cleaned up::

  1   55.6   12.5   19.0  646.9 v place3998/Y (BUFx12f_ASAP7_75t_SL)
               576.5  192.3  839.2 v wire13991/A (BUFx12f_ASAP7_75t_SL)

The worst register path now starts at u_pending_key/select[1][2] and ends
at u_lookup/selected_state[16] (-129.1 ps). Hold has no miss, so the
pending row fsc_bank:slack:hold/* now fails the slack check as a row with
nothing under it.

IR drop rose to 1.54% on VDD and 1.44% on VSS, now at the top of the west
wall (19.5, 174.7 um, at clkbuf_sram_0 and wire14732), where the spread
chains put their first buffers beside the key SRAM of way 0::

  fail drop/VDD: 1.5364 % (at most 0.75), 10.8 mV at clkbuf_sram_0 (19.494, 174.69)

The outline and the 2,881 pins (2,879 signal pins and the two supplies) of
the new abstract equal the old ones
(build/bank_eco2/views/fsc_bank.lef against build/bank/views/fsc_bank.lef).
Its obstructions grew from 176.819 to 177.053 um in height.

4 Left open
===========

The chain spacing must keep to the free channels in the SRAM band, with
every spot checked against all SRAMs until none holds it, and a chain with
more buffers than channels should lose the extra ones. The route must then
run to convergence. At 4 threads its first two passes took 29 minutes
(40,038 and 7,098 violations, peak 11.7 GB), close to a route from scratch.
The incremental rip-up saves little, because the 3,500 cleared chain nets
cross the whole bank.

Not run on this result: routing, drc, lvs, clocks and the other checks of
the full sign-off, and the route's last passes. The retry of droute.tcl
after a router stop (ROUTE_RETRIES) was not exercised, since the route did
not stop. The two M4 spacing violations at the stacked state SRAMs are
unchanged by this round and still need the macro gap.

5 Outcome
=========

The round made output setup, slew and IR drop worse and its route did not
converge, so its stages were taken out of the bank's chain again. The bank
stays at the first ECO round (``bank_eco``), which the full sign-off run of
build/signoff_bank_h measures. The scripts of this round are kept in the
history at 40c12d1, from where the next attempt starts with the spacing fix
of section 4.
