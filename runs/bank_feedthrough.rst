.. ============================================================================
.. bank_feedthrough.rst
.. Run record
.. ============================================================================

Bank feedthroughs: shifted links, wire estimate and scan enable
===============================================================

The placed bank missed by 65.3 ps, all on feedthrough ports, and its worst
crossing took 190 ps against the 150 ps that the bus plan gives one bank
(345 ps in, 345 ps out). The worst path of the placed bank at 0d31c89 was::

  rl_e[3] (in)                    370.9   input at 163.49, 8.69 (M4)
  wire775/Y   BUFx16f_SL          404.2   at 160.9, 53.5
  _7633_/A    (wire, slew 244)    484.8   at 10.6, 84.8
  rl_w[103] (out)                 535.3   output at 0.00, 85.63 (M6)

Three causes were found in the paths.

1. Pins. Each west and east slot holds the pins of one bit, so that a wire
   meets the next bank straight across the channel. The response links are
   shifted by one link in each bank (rl_e[j] leaves as rl_w[j+100]), so the
   bits of one wire are 100 slots apart. The band's slots were listed M4
   first and M6 after, both from the top down, and the links straddled the
   end of the M4 list. For 69 bits the wire therefore turned 77 um up
   (Manhattan length 240 um). The band's M4 and M6 slots now form one list
   by height, which puts the 100 slots within a few microns.
2. Wire estimate. The placement estimate took every signal wire at the
   platform's 32.3 ohm/um and 0.173 fF/um (its M2 and M3 correlation). The
   crossings are pinned on M4 (20.3 ohm/um) and M6 (11.9 ohm/um) and route
   on them. The bank stages before global routing now use the M3 to M6
   layer values, M4 and M6 for horizontal wires and M3 and M5 for vertical
   ones (wires.tcl).
3. Repeaters. The repair left weak synthesis buffers in the crossings, for
   example a BUFx2 at mid-bank driving the second half of hd_w[85] to
   hd_e[85], and two buffers side by side with 90 um and 73 um of wire on
   either side. This was not changed by hand. It improves with the two fixes
   above, since the repair has real paths to work on.

The placement also showed scan_en with a slew of 41.9 ns at 7,498 loads.
repair_design leaves a net under case analysis alone, so scan_en and
test_mode are freed for the electrical repair in the placement stage.

The estimate was checked against a global route of the placed bank of
0d31c89 (M2 to M6, one session, no repair). Slack in ps at SS::

  Endpoint          Platform RC   M4 and M6   M2 to M6    Global route
  hd_e[85]              -36.6       -25.0       -36.1        -35.0
  ec_e_data[131]        -37.0       -25.7       -35.9        -60.9
  rl_w[200]             -15.1        +8.0        -8.9        +15.7
  pl_e[53]              -35.7        -5.7       -28.2         +4.2
  rl_w[103]             -65.3       -16.2       -48.2        -37.9

Crossings in the logic band come out better on routed wires than even the
M4 and M6 estimate. Crossings over the SRAM wall come out as the platform
estimate or worse (ec_e_data[131] by 24 ps), because their repeaters can
stand only in the pin channels and the wire from wire1240 to _6997_ turns
down to the wall's foot. The M3 to M6 estimate is therefore optimistic over
the wall, and the global route after the clock tree is the judge.

Placed bank at SS, func mode, ideal clocks, make place-bank at 8 threads::

  Run                              WNS (ps)   TNS (ps)    Hold (ps)  Cells    Cell area   SLVT     Place stage
  0d31c89                           -65.3     -16,746.0    -7.0      47,403   7,015 um2   18.1 %   8 min 49 s
  72e8940, die 163.73 um            -13.7        -497.9    -7.0      46,503   6,806 um2   16.5 %   5 min 20 s
  72e8940, die 163.84 um            -14.8        -480.3    -7.0      46,736   6,819 um2   16.4 %   5 min 30 s
  c5b8aaa, port buffers, 163.84 um  -41.7     -12,854.4   +12.3     48,254   6,968 um2   17.6 %   about 6 min

The second row rebuilt the bank on the committed slice netlist's region
areas (die 163.73 um), the third on the region areas of the slice RTL in
the working tree at the time (163.84 um), which is what the back-end stages
start from. The last row adds a buffer at every port, which sign-off asks
for. It costs about 27 ps on the crossings over the wall (ec_e_data -41.7
ps) and keeps the placed bank within 5% of the period. check_floorplan.tcl
passed 2903 checks on the third and the last.

The worst crossing of the second row, rl_e[3] to rl_w[103], takes 123.2 ps
(468.2 ps at the output), or 153.8 ps when the same placement is read with
the platform's wire values. The remaining misses are tapped and wall
crossings::

  group                        endpoints   WNS (ps)     TNS (ps)
  ec_e_data                           19      -13.7        -99.1
  pl_e                                55      -10.7       -372.9
  cf_e                                 2       -8.5        -16.9
  u_lookup                             8       -1.8         -9.1

The same crossings were read again after the clock tree, the repair and
the global route of the back-end stages (5_1_groute, M2 to M6, router
adjustment 0, no overflow left). Slack in ps at SS, propagated clock::

  Endpoint          Placement estimate   Global route
  hd_e[85]                 +7.0              -1.8
  ec_e_data[131]          +10.5              +0.2
  rl_w[200]                +2.2              -7.1
  rl_w[103]                +1.9              +1.4
  pl_e[53]                 -9.4              +0.6
  mc_e_data[76]           +18.4            -170.5

Most crossings agree within 10 ps, so the estimate and the pins hold. The
exceptions are crossings over the SRAM wall whose route leaves M6: the
guides of mc_e_data[76] run 125 um on M2 and 108 um on M3 in the pin
channels for a crossing of 143 um, because M6 over the wall is the only
horizontal layer there and half of its tracks carry the feedthrough pins.
Its repeater (place3196) stands in the west pin channel and drives 51 fF.
At global route 384 endpoints of the wall's crossings miss (hd_e 123,
worst -138.1 ps, mc_e_data 126, worst -170.5 ps, ec_e_data 135, worst
-123.4 ps). That is a congestion and repeater problem of the wall, not of
the budget.

The port budgets of the bus plan were left as they are. A crossing of 163 um
on M4 or M6 fits in 150 ps once the pins line up and the route stays on its
layer, so the evidence does not point at the budget. Not checked here: the
crossings after detailed routing with extracted parasitics, which the
back-end record gives.
