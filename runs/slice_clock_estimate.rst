.. ============================================================================
.. slice_clock_estimate.rst
.. Run record
.. ============================================================================

Slice clock arrivals on the estimate and on extraction
======================================================

1 Cause
=======

The full_run2 slice failed its port skew at SS by 0.8 ps. The fill
distribution's input registers stood 42.8 ps before the mean clock arrival,
where the clock-tree stage had read the same group 12.6 ps before it on the
placement estimate. The tree's delay chains (balance.tcl) equalize region
medians on that estimate, so a bias of the estimate that differs between
regions comes out as skew after routing.

2 Estimate against extraction
=============================

full_run2's final slice was timed at SS with every clock net on the
placement estimate (flow/common/wire_rc.tcl) and again with sign-off's SS
parasitics, and the late clock arrival was read at all 14,627 register and
bank clock pins. The estimate reads every arrival late, by 80.8 ps on
average (standard deviation 8.2 ps). The bias differs by unit, as the
following table shows for the extremes.

==============================  =========  ==================  ===================
Unit                            Registers  Estimate late (ps)  Extracted late (ps)
==============================  =========  ==================  ===================
``u_ingress1``                  949        +72.5               702.7
``u_request_lanes``             365        +77.8               706.2
``u_response_crossbar``         7,517      +78.9               692.2
``u_miss_port``                 132        +87.8               669.1
``u_fill_distribution``         406        +92.0               657.6
``u_header_station1``           513        +95.7               656.0
``u_header_station2``           513        +103.8              649.8
==============================  =========  ==================  ===================

The trunk alone is 33 ps late at the root buffer (``clkbuf_0_clk``) and 69
to 79 ps late at the region buffers, the east region's the most. Five other
sets of clock Steiner figures were tried in the same session (19, 15, 12
and 24 ohm/um in both directions at 0.20 fF/um, and 19 ohm/um at 0.17
fF/um), and four more with a lower vertical resistance (18 to 25 ohm/um). Each moved the
mean bias (from +80.8 down to -15.7 ps), and none narrowed the spread
of the unit means below 26 ps (31 ps with the flow's figures) or the
standard deviation below 7.4 ps. The bias
between units lies in the routed trunks, which the Steiner estimate cannot
carry, so the wire figures stay as they are and the skew is corrected on
the routed slice.

3 Correction on the routed slice
================================

The slice ECO (flow/slice/eco.tcl) reads the routed slice's own
extraction, so it sees the arrivals that sign-off sees. It now measures the
late clock arrival at SS of every register on a functional port path and
the mean over all registers, divided by the late derate (1.05) to compare
with the middle of the early and late arrival. Each leaf net that clocks a
port register more than 36 ps before the mean gets one BUFx12f tree buffer
beside its driver, in front of all its loads. A first form gave only the
early registers a buffer of their own, and the lighter leaf then brought
the registers left on it 4 to 5 ps earlier, so that the worst moved from
-43.9 to -42.9 ps only.

The trial ran the ECO on full_run2's route repair database with that
stage's extraction, at 3 threads. The stage's own figures are listed in the
following table.

============================================  ==============  ==============
Figure (SS, extracted, ECO's measure)         Before          After buffers
============================================  ==============  ==============
Mean clock arrival of all registers (ps)      654.8           655.3
Port registers (count)                        2,042           2,042
Earliest port register against the mean       -43.9           -36.5
Latest port register against the mean         +28.4           +27.9
Leaf nets buffered                            n/a             38
============================================  ==============  ==============

The earliest register before the buffers, ``u_fill_distribution``'s
``input_data[68]``, is the one that sign-off named at -42.8 ps. The ECO's
measure and sign-off's differ by about 1 ps there. After the buffers the
repair inserted 632 slew buffers, 271 setup buffers and 38 hold buffers
(76 without the clock buffers), and it reads setup -269.1 ps, hold +2.0 ps
and TNS -21,241 ps on its estimate (-269.1 ps, +2.1 ps and -21,121 ps
without them).

4 Route of the ECO
==================

The ECO's edited nets were routed with the rest of the route kept (``make
eco-slice``, route.tcl with two retries), at 4 threads. The first attempt
stood at 17,565 violations after its first pass and 1,228 after the
second, and then stopped at the start of the third pass on a pin without
access point (DRT-1231), the scan enable pin of
``u_response_crossbar/input_valid[0][8]``. The retry cleared the wires on
that cell and its row neighbours and routed again from the ECO's database,
which took it to 18,811 and then 2,445 violations before it stopped the
same way, on the scan enable pins of ``u_request_lanes/payload[92]`` and
``g_station[0].u_evict_station/out_data[95]``. The third attempt was
stopped in its first pass after 2 h 50 min in all. The three flops kept
their place and master. Two of them had a new or resized cell within 2 um
in their row or a row next to it, and the third had none. The repair buffers the scan enable tree for slew
with the case analysis lifted, so the edited nets include scan enable
branches, which suggests that the pins lose their access once their nets
are routed again, but that was not traced. The router's pin access step
run alone on the ECO's database (4 threads, 7 min) found an access point
for every one of the 172,423 cell pins, so the pins lose their access only
inside the route.

An earlier ECO of the same database without the port buffers (4 threads)
was stopped after its first pass at 17,219 violations to free the machine.

5 Result
========

The port buffers bring the earliest port register from -43.9 to -36.5 ps
on the ECO's measure, but the ECO's route did not finish, so the change
has no routed or signed-off figure and the ECO stays outside the chain. The
next step is to clear the wires of every net on a flop whose scan enable
net the repair edits before the route, or to route only the first two
passes and leave the rest to the route repair stage.

Not checked: the ECO's setup and hold after routing, the route repair
stage on the ECO's route, and the port buffers' effect at FF and TT.
