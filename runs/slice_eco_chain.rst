.. ============================================================================
.. slice_eco_chain.rst
.. Run record
.. ============================================================================

Slice ECO in the chain
======================

1 Cause
=======

Two classes of the slice stayed open in full_run3 because the slice's ECO
stage was outside the chain: 361 slew misses at SS and hold misses of up to
17.1 ps at FF on 34 request inputs. The ECO stayed out because every route
that kept wires stopped on a pin without access point (DRT-1231): the ECO's
route at its third pass on full_run2's database (slice_clock_estimate), and
the route repair stage's reroute of 2 nets in its first pass in full_run3,
which then passed the route on with its 3 violations. Each stop named the
scan enable pin of a scan flop.

2 Scan enable wires
===================

The pin of full_run3's stop (``u_ingress0/g_entry[0].entry_data[98]``,
an SDFHx1) was read on the routed database. Its scan enable pin has an M2
shape across the cell (19.921 to 20.939 um at y = 183.0 um) besides its M1
shapes, and the preferred access point is on the M1 shape at x = 20.925 um.
The kept scan enable wire reaches the pin with a VIA23 on the M2 shape at x
= 19.953 um, not at an access point, 3 nm from x = 19.950 um, a multiple of
seven gcells of 0.57 um where the first pass's routing windows meet. The
router's source stops with DRT-1231 when a kept wire touches a pin inside a
window that holds none of the pin's access points. Which window did so was
not traced. The slice has 232 scan enable nets on 14,661 scan flops, whose
scan enable pins all have such an M2 shape.

A trial cleared the wires of all 232 scan enable nets of full_run3's
routed slice and routed it again with every other wire kept (8 threads).
The 2 nets in violation kept their wires in this trial by mistake. The
route passed every pass with no stop: 6,410 violations after the first
pass, then 1,032, 601, 103 and on to the same 3 violations as the route,
in 38 min. The route repair stage and the ECO stage now clear the scan
enable wires before their routes (flow/route_retry.tcl), and the fill
stage reads the ECO's route.

3 Hold by cell input
====================

The ECO was run on full_run3's route repair database (the route itself,
since that stage had passed it on) with its own extraction, at 4 threads.
Its stock hold repair left the request inputs at -15.8 ps at FF: it
inserted 59 buffers and then none, because it delays nets whose other
loads have no setup slack. On the worst path, from ``req0_key[103]`` into
the key hash and ``u_ingress0/input_entry[180]``, the hash input that the
key bit enters had 70.4 ps of setup slack through it, while the net before
it also feeds other hash inputs. One BUFx2 at that input gained 11.8 ps of
hold at FF for 27.3 ps of setup at SS; the hold cells take about four
times as long at SS as at FF (slice_input_hold).

A new step of the ECO delays, on each path that misses hold by the 8 ps
margin, the cell input with the most setup slack through it, with one
BUFx2 at a time (up to four) while that slack exceeds 35 ps. The ECO's
figures with this step (2 threads) on full_run3's route, on extraction
for the nets it left alone and on estimates for the edited ones, are
listed in the following table.

==============================  ===================  ===================
Figure (SS unless noted)        Before the ECO       After the ECO
==============================  ===================  ===================
Setup (ps)                      -259.7               -247.8
TNS (ps)                        -55,563              -12,871
Hold at FF (ps)                 -15.0                +2.9
Nets over the slew limit        522                  not read
==============================  ===================  ===================

The repair inserted 521 slew buffers, 185 setup buffers, 59 hold buffers
and 46 buffers of the new step (45 in func, 1 in shift; 2 ends in each mode
stay under the 8 ps margin), and resized 526 cells. The port register step
found no leaf more than 36 ps early (-33.3 ps at worst) and added no buffer.

4 Route of the ECO
==================

The ECO's database was routed with the scan enable wires cleared as well
as the edited nets' wires (7 threads). The route passed every pass with no
stop: 22,614 violations after the first pass, then 1,904, 1,190, 233, 58,
13, 5 and from the ninth pass on the same 3 violations as full_run3's
route (M4 spacing between ``oe_data[786]`` and ``oe_data[140]`` and the
pin obstructions of banks 3 and 7), in 46.7 min.

5 In the chain
==============

The ECO went into the chain at a12c641, and ``make signoff`` ran again in
full_run3's clone at 1816b43 from the slice's route repair on (record
full_run4). The route repair stage cleared the 2 nets in violation and
the 232 scan enable nets and took the route from 3 violations to 1 (6,425
after the first pass). The ECO repeated the trial's figures exactly, and
its route went from 22,773 violations after the first pass to 1, with no
stop. Sign-off read the slice as listed in the following table (SS unless
noted).

==============================  ===================  ===================
Sign-off figure                 full_run3            full_run4
==============================  ===================  ===================
Setup (ps)                      -259.7               -247.6
Setup at TT and FF (ps)         -98.7, -18.3         -104.7, -19.9
Setup endpoints over            736                  785
Hold at FF (ps)                 -17.1                +1.1
Hold in shift at FF (ps)        -11.8                +5.6
Slew misses (TT, FF)            361 (264, 265)       140 (123, 120)
Router violations               3                    1
IR drop, VDD and VSS            3.88%, 3.65%         4.26%, 3.90%
Cell area (um2)                 9,160                9,342
==============================  ===================  ===================

Hold now passes in both modes at every corner, and the slew misses fall
by 61%. Setup gains 12.1 ps at the worst point, but more endpoints miss
and TNS grows from -54.8 to -61.4 ns: on the estimate the ECO read TNS
-12.9 ns, so its setup repair did not hold up on the routed wires. The
remaining slew misses were not traced net by net (worst 522.7 ps at
``wire3837/A``). IR drop grew by 0.38 points at the same
point, and the local cause was not read.

6 Not done
==========

- A second repair round on the ECO's own route was run after full_run4
  and made setup, slew and routing worse once routed (slice_eco_round2).
- The setup repair's loss from estimate to route was not traced.
- The remaining violation at bank 7's pin is on a wire to an M6 pin at
  the bank's west edge; its fix in the bank's pin access or obstruction
  was not tried.
