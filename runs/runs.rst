.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

==============
Run table
==============

Each row is one run of the flow that decided something, and its record is
the file of the same name in this folder. Slack is at SS in functional mode
with 5% OCV and 25 ps setup uncertainty. Up to placement it is read on
placement parasitics with ideal clocks, after the clock tree with the tree
propagated, and on the final layout with parasitics extracted by OpenRCX.
Hold is the worse of SS and FF where both were read. Slice slack through
the trial bank view, whose clock-tree path of 1.49 ns makes paths into a
bank meaningless, is given with the top's own worst group beside it.
Overflow is the global router's total in gcell edges, and DRC is the
detailed router's violation count.

The runs are listed in the following table.

========================  =====  ============  ==================  ============  =========  =========  =========  ==============
Run                       Level  Stage         WNS (ps)            TNS (ps)      Hold (ps)  Overflow   DRC        Cell area
========================  =====  ============  ==================  ============  =========  =========  =========  ==============
``synth_first``           both   synthesis     n/a                 n/a           n/a        n/a        n/a        5,570 / 5,747
``bank_trial_place``      bank   placement     -1,339.3            -2,760,672    -7.0       n/a        n/a        6,830
``bank_place_repair``     bank   placement     -47.7               -18,708       -7.0       n/a        n/a        7,027
``bank_outline``          bank   placement     -65.3               -16,746       -7.0       n/a        n/a        about 7,000
``slice_floorplan``       slice  floorplan     n/a                 n/a           n/a        n/a        n/a        5,747
``slice_constraints``     slice  placement     -1,066.9 (top)      n/a           n/a        n/a        n/a        8,504
``slice_groute``          slice  global route  -2,466.5            -5,161,779    -1,405.4   490,093    n/a        8,504
``slice_regions``         slice  global route  -2,582.5, top       -5,825,933    -1,404.7   5,055      n/a        6,931
                                               -372.6
``bank_feedthrough``      bank   placement     -13.7               -498          -7.0       n/a        n/a        6,806
``bank_feedthrough``      bank   placement     -41.7               -12,854       +12.3      n/a        n/a        6,968
``bank_backend``          bank   clock tree    -114.3              -7,134        -61.5      n/a        n/a        7,156
``bank_backend``          bank   repair        -10.1               -373          +4.6       n/a        n/a        7,449
``bank_backend``          bank   global route  -322.3              -60,508       -78.4      0          n/a        7,450
``bank_backend``          bank   final         -442.1              -98,407       -74.9      n/a        32,969     7,450
``slice_bands``           slice  global route  -368.9 (top)        -46,253       -7.6       0          n/a        8,008
``slice_scan_repair``     slice  placement     -183.2 (top)        -44,659       -7.6       n/a        n/a        9,274
``top_timing``            slice  placement     +0.3 (top), -518.9  -169,700      n/a        n/a        n/a        8,114
``slice_place_rtl``       slice  placement     -6.3 (top)          -25.5         -7.7       n/a        n/a        8,683
``slice_cts``             slice  clock tree    -293.7              -107,934      -17.3      n/a        n/a        10,402
``slice_route``           slice  global route  -1,443.1            -314,707      -141.8     15,691     n/a        10,462
``bank_route``            bank   placement     -30.6               -13,628       +12.2      163        n/a        6,931
``bank_route``            bank   global route  -131.2              -29,866       -18.3      0          n/a        7,556
``bank_route``            bank   final         -172.8              -64,645       -19.2      n/a        2          7,556
``slice_tracks``          slice  global route  -461.3              -172,977      -37.1      13,509     n/a        9,804
``slice_mouth``           slice  global route  -424.3              -72,293       -35.3      7,294      n/a        9,409
``slice_mouth``           slice  global route  -256.4              -51,713       -25.6      0          n/a        9,219
``slice_signoff``         slice  final         -236.1              -49,362       -37.4      n/a        203        9,219
``slice_signoff``         slice  global route  -298.0              -45,110       -19.0      0          n/a        9,251
``slice_signoff``         slice  final         -277.7              -39,802       -35.4      n/a        2          9,251
``bank_eco``              bank   final         -162.0, registers   -26,290       -0.35      n/a        2          8,147
                                               -120.4
``slice_repair``          slice  placement     -65.5               -169          +11.7      n/a        n/a        8,403
``slice_repair``          slice  global route  -185.3              -11,139       -18.3      1,849      n/a        9,214
``slice_repair``          slice  final         -181.4              -18,459       -31.5      n/a        141        9,214
``bank_closure``          bank   placement     -5.2                -248          +12.4      n/a        n/a        n/a
``bank_closure``          bank   global route  -23.7               -2,805        +0.8       0          n/a        n/a
``bank_closure``          bank   final         -59.3, outputs      -5,650        -3.6       n/a        0          7,730
                                               -52.3
``slice_balance``         slice  placement     -112.6              -838          +11.4      n/a        n/a        n/a
``slice_balance``         slice  clock tree    -306.2              -38,736       -20.3      n/a        n/a        n/a
``slice_balance``         slice  global route  -261.7              -26,275       -20.6      673        n/a        9,347
``slice_balance``         slice  route         n/a                 n/a           n/a        n/a        45,892     n/a
``slice_balance``         slice  placement     -90.7               -1,621        +11.8      n/a        n/a        n/a
``slice_balance``         slice  clock tree    -199.5              -17,529       -29.4      n/a        n/a        n/a
``slice_balance``         slice  global route  -180.0              -5,744        -18.3      0          n/a        9,304
``release_run``           bank   placement     -5.4                -236          +12.4      n/a        n/a        7,187
``release_run``           bank   global route  -55.5               -4,265        -1.0       0          n/a        7,736
``release_run``           bank   final         -81.0, outputs      -6,152        -2.6       n/a        0          7,736
                                               -61.0
``release_run``           slice  placement     -39.7               -1,451        +12.4      n/a        n/a        8,436
``release_run``           slice  clock tree    -143.2              -8,968        -97.2      n/a        n/a        9,186
``release_run``           slice  global route  -86.9               -1,810        -89.1      0          n/a        9,219
``release_run``           slice  final         -205.5              -46,320       -103.5     n/a        128        9,219
``bank_eco3``             bank   ECO round 1   -94.9, outputs      -9,260        +4.2       n/a        0          7,888
                                               -81.3
``bank_eco3``             bank   ECO round 2   -89.4, outputs      -9,043        +7.1       n/a        0          7,936
                                               -78.1
``slice_input_hold``      slice  clock tree    -122.2              -8,396        -79.1      n/a        n/a        9,161
``slice_input_hold``      slice  clock tree    -210.4 (trial 1)    -16,672       -36.5      n/a        n/a        9,190
``slice_input_hold``      slice  clock tree    -291.4 (trial 2)    -17,849       -37.1      n/a        n/a        9,303
``slice_input_hold``      slice  clock tree    -350.6 (trial 3)    -14,057       +7.6       n/a        n/a        9,305
``slice_input_hold``      slice  clock tree    -502.1 (trial 4)    -15,666       +7.6       n/a        n/a        9,304
``slice_ports``           slice  global route  -130.7 (both)       -5,872        -69.4      0          n/a        9,918
``slice_ports``           slice  global route  -85.0 (pins)        -1,773        -23.6      0          n/a        9,194
``slice_ports``           slice  global route  -98.4 (repeaters)   -3,714        -89.3      0          n/a        9,975
``slice_ports``           slice  global route  -98.9 (4 tracks)    -2,426        -110.8     0          n/a        9,147
``bank_lc8``              bank   global route  -44.9               -4,190        -4.0       0          n/a        7,664
``full_run``              bank   global route  -55.5               -4,265        -1.0       0          n/a        7,736
``full_run``              bank   final         -89.4, outputs      -9,043        +7.1       n/a        0          7,936
                                               -78.1
``full_run``              slice  placement     -142.9              -6,949        +12.4      n/a        n/a        8,438
``full_run``              slice  clock tree    -254.0              -42,295       -79.4      n/a        n/a        9,209
``full_run``              slice  global route  -191.0              -20,380       -48.1      0          n/a        9,243
``full_run``              slice  final         -252.8              -72,980       -52.5      n/a        4          9,243
``slice_edge``            slice  global route  -85.0               -1,200        -108.4     0          n/a        9,141
``slice_edge``            slice  final         -191.9              -36,291       -117.3     n/a        2          9,141
``slice_leaf``            slice  clock tree    -244.7              -40,358       -79.3      n/a        n/a        n/a
``slice_reroute``         slice  route repair  n/a                 n/a           n/a        n/a        1          n/a
``slice_eco_route``       slice  ECO           -188.7 (estimate)   -11,959       +1.7       n/a        n/a        n/a
``full_run2``             bank   placement     -2.9                -66           +12.4      n/a        n/a        n/a
``full_run2``             bank   global route  -44.9               -4,190        -4.0       0          n/a        7,664
``full_run2``             bank   final         -65.4, outputs      -6,347        +6.2       n/a        0          7,862
                                               -95.6
``full_run2``             slice  placement     -199.7              -3,848        +12.4      n/a        n/a        8,436
``full_run2``             slice  clock tree    -307.4              -54,242       -20.0      n/a        n/a        n/a
``full_run2``             slice  global route  -262.7              -29,672       -10.4      0          n/a        9,229
``full_run2``             slice  final         -271.7              -92,240       -14.4      n/a        33         9,229
``slice_clock_estimate``  slice  ECO           -269.1 (estimate)   -21,241       +2.0       n/a        2,445      n/a
``full_run3``             bank   final         -65.4, outputs      -6,347        +6.2       n/a        0          7,862
                                               -95.6
``full_run3``             slice  placement     -204.8              -3,388        +12.2      n/a        n/a        8,451
``full_run3``             slice  clock tree    -282.0              -33,665       -18.1      n/a        n/a        n/a
``full_run3``             slice  global route  -259.3              -13,945       -16.4      0          n/a        n/a
``full_run3``             slice  final         -259.7              -54,830       -17.1      n/a        3          9,160
``slice_eco_chain``       slice  ECO           -247.8 (estimate)   -12,871       +2.9       n/a        3          n/a
``shift_gate_clock``      slice  final         n/a                 n/a           n/a        n/a        n/a        n/a
``full_run4``             slice  final         -247.6              -61,350       +1.1       n/a        1          9,342
``slice_eco_round2``      slice  ECO           -279.7              -65,494       +7.3       n/a        15         n/a
``slice_copies``          slice  global route  -249.6 (layers)     -9,658        -18.1      0          n/a        n/a
``slice_copies``          slice  placement     -55.7               -3,175        n/a        n/a        n/a        8,891
``slice_copies``          slice  clock tree    -64.0               -3,167        -121.6     n/a        n/a        9,622
``slice_copies``          slice  global route  -176.1              -7,978        -66.7      4,017      n/a        9,681
``full_run5``             slice  route         n/a                 n/a           n/a        n/a        3,810      n/a
``bank_budgets``          bank   global route  -26.9               -1,811        +0.1       0          n/a        n/a
``bank_budgets``          bank   final         -59.3, outputs      -11,969       +4.1       n/a        0          n/a
                                               -52.9
``bank_crossings``        bank   global route  -20.8               -231          -13.3      0          n/a        8,106
``bank_crossings``        bank   global route  -12.1               -518          -13.2      0          n/a        n/a
``slice_foot``            slice  global route  n/a (aligned)       n/a           n/a        32,376     n/a        n/a
``slice_foot``            slice  placement     -75.3               -8,486        n/a        n/a        n/a        8,873
``slice_foot``            slice  clock tree    -47.8               -2,827        -105.8     n/a        n/a        9,557
``slice_foot``            slice  global route  -29.7               -131          -82.5      0          n/a        9,602
``full_run6``             bank   global route  -207.6              -3,994        -7.9       0          n/a        n/a
``full_run6``             bank   global route  -45.8               -860          -15.9      0          n/a        8,033
``full_run6``             bank   route         n/a                 n/a           n/a        n/a        7          n/a
``full_run6``             bank   global route  -36.2               -1,506        -16.4      0          n/a        8,009
``full_run6``             bank   route         n/a                 n/a           n/a        n/a        0          n/a
``full_run7``             bank   placement     -29.8               -9,490        +12.5      n/a        n/a        7,389
``full_run7``             bank   global route  -22.6               -933          -18.5      0          n/a        8,052
``full_run7``             bank   route         -61.0               -9,228        -17.2      n/a        0          n/a
``full_run7``             bank   ECO route     -59.2               -8,006        +3.7       n/a        0          n/a
``full_run9``             bank   placement     -36.1               -9,827        +12.4      n/a        n/a        n/a
``full_run9``             bank   global route  -40.7               -899          -19.0      0          n/a        n/a
``full_run9``             bank   route         -49.6               -9,823        -14.9      n/a        0          n/a
``full_run9``             bank   final         -50.1               -8,023        +6.7       n/a        0          n/a
``full_run9``             slice  placement     -75.3               -4,755        +11.9      n/a        n/a        n/a
``full_run9``             slice  clock tree    -66.6               -2,880        -102.9     n/a        n/a        n/a
``full_run9``             slice  global route  -46.2               -659          -87.0      n/a        n/a        n/a
``full_run9``             slice  route         -184.8              -35,016       -86.6      n/a        2          n/a
``full_run10``            bank   placement     -30.7               -9,739        +12.4      n/a        n/a        n/a
``full_run10``            bank   global route  -20.2               -693          -15.3      0          n/a        n/a
``full_run10``            bank   route         n/a                 n/a           n/a        n/a        34         n/a
``full_run10``            slice  global route  n/a                 n/a           n/a        429        n/a        n/a
``full_run11``            bank   placement     -30.7               -9,739        n/a        n/a        n/a        n/a
``full_run11``            bank   global route  -20.2               -693          -15.3      0          n/a        n/a
``full_run11``            bank   route         n/a                 n/a           n/a        n/a        34         n/a
``full_run11``            slice  placement     -75.3               -5,377        n/a        n/a        n/a        n/a
``full_run11``            slice  clock tree    -128.6              -2,790        -101.4     n/a        n/a        n/a
``full_run11``            slice  global route  -52.5               -308          -82.4      439        n/a        n/a
``full_run11`` bank D     bank   placement     -30.7               -9,739        n/a        n/a        n/a        n/a
``full_run11`` bank D     bank   route         n/a                 n/a           n/a        n/a        0          n/a
``full_run11`` slice E    slice  placement     -136.3              -9,905        n/a        n/a        n/a        n/a
``full_run11`` slice E    slice  clock tree    -252.8              -7,705        n/a        n/a        n/a        n/a
``full_run11`` slice E    slice  global route  -35.0               -124          -78.5      0          n/a        n/a
========================  =====  ============  ==================  ============  =========  =========  =========  ==============

Cell area is in um2 and counts standard cells without the SRAMs or banks,
fill and decap. The second ``bank_feedthrough`` row adds a buffer at every
bank port (c5b8aaa). The ``bank_backend`` rows start from the placement of
72e8940 without those buffers, and its final row is a layout whose detailed
route was stopped after three iterations with 32,969 violations left, so it
has no clean DRC figure. In ``top_timing`` the second figure is the worst
bank port against its budget, read through the trial view with its tree
path taken out. ``slice_bands`` records overflow with 30 router iterations
on the trial abstract. ``slice_scan_repair`` reads the bank through its views
after the bank's tree, and ``slice_cts`` and ``slice_route`` build on that
placement, which predates the top RTL of ``top_timing``.

The ``bank_route`` rows are the bank of c90280b on the outline of 0f70341.
Its placement overflow is from a global route at an adjustment of 0.20
with three rounds, the back-end global route runs at 0.15.

The ``slice_mouth`` rows are its third and fourth runs, from the floorplan
of ce2d12f with the routed bank's views of c90280b. The ``slice_signoff``
rows are the fourth run routed and extracted and the fifth run at global
route and final. Their DRC figures are the detailed router's counts, and
their cell area is read after the global route, without fill. The ``bank_eco`` row gives the worst output and register
setup paths from its full sign-off run, and its TNS is that of the
register paths. The ``slice_repair`` rows are the sixth run (246a119), read
by the flow, with the same conventions as ``slice_signoff``; its final
figure of 141 counts the router's violations, 129 of them on two repeater
nets that cross a bank.

The ``bank_closure`` rows are read by the flow, except the final row, whose
figures come from its whole sign-off run (``build/so_bank_final``, 166ad24),
with the register setup first and its TNS. The ``slice_balance`` rows are
the seventh slice run, with the fitted wire estimate from ``rc_correlation``
at every stage, so they read more pessimistic than the sixth run's. Its
detailed route was stopped after three passes (the violation count is the
router's), so it has no final row. The last three ``slice_balance`` rows are
its eighth run (d882466), with the M5 straps back at 5.4 um and the bank
counted at its view's middle clock-tree path, read to global route only.

The bank placed at 0f70341, on the outline that the top RTL of that commit
gives (164.00 x 177.12 um), reads -48.7 ps at SS (u_lookup, SRAM read to
way select) with 48,122 cells and 17.8% SLVT. That run was made outside the
table, to check the chain of the placed bank (scan shift simulation passed,
7,497 flops).

The ``release_run`` rows are read by the flow up to global route, and the
final rows come from the whole sign-off runs of ``make signoff`` (65dd3ce,
run again at 712510c), with the register setup and its TNS first. The
slice's final hold is at SS, where it is worst (-81.4 ps at FF), and its DRC
figure counts the router's violations.

The ``bank_eco3`` rows come from whole sign-off runs of the bank after each
ECO round (6 threads, from the release run's routed bank), with the
register setup first. The ``slice_input_hold`` rows are the clock-tree
stage's own reports: the first is the stage as committed on the spread
pins of ``slice_ports``, the others its trials. The ``slice_ports`` rows are
read by the flow at global route. The run with both changes went on into
detailed routing and was stopped after three passes (51,564, 23,906 and
about 22,000 violations), the pins alone went on to fourteen passes (1,337
violations, stopped), and the repeaters alone and the four-track layout ran
to global route at 7 threads. The ``bank_lc8`` row is read by the flow at
global route, at 4 threads, with the bypass select copies kept through
synthesis. The ``full_run`` rows are read by the flow up to global route and
from the whole sign-off runs of ``make signoff`` at 1f22af6 after that.
Its bank stages equal those of the release run up to global route. The
``slice_edge`` rows start from the release run's slice floorplan (4
threads), the final row from the flow's final report. The
``slice_leaf`` row is the clock-tree stage's own report, run alone at 4
threads on the full run's slice placement, with the registers moved to a
near clock leaf. The
``slice_reroute`` row is the router's count after the nets in violation of
the full run's routed slice were routed again (4 threads). The
``slice_eco_route`` row is the slice ECO's own report after its repair, on
extracted parasitics for the nets it left alone and estimates for the
edited ones (4 threads, from the full run's routed slice). The
``full_run2`` rows are read by the flow up to global route and from the
whole sign-off runs of ``make signoff`` at 6f23311 after that, with the
register setup and its TNS first; the slice's DRC figure is the route
repair stage's count.

The ``slice_clock_estimate`` row is the slice ECO's own report after the
port register buffers and its repair (3 threads, from full_run2's route
repair database), and its DRC figure is the router's count after the
second pass of the retried route, which stopped at a pin without access
point.

The ``full_run3`` rows are read by the flow up to global route and from the
whole sign-off runs of ``make signoff`` at b14cf82 after that, with the
register setup and its TNS first. Its bank equals that of ``full_run2``
stage by stage, so only its final row is listed.

The ``slice_eco_chain`` row is the slice ECO's own report after its
repair (2 threads, from full_run3's routed slice), and its DRC figure is
the router's count after the ECO's route with the scan enable wires
cleared (7 threads). The ``shift_gate_clock`` row is a timing probe of
full_run3's databases, without a figure of this table.

The ``full_run4`` row is from the sign-off run of ``make signoff`` resumed
in full_run3's clone at 1816b43, which rebuilt the slice from its route
repair on; its hold is the worst of all corners and modes (func at FF),
and its DRC figure is the ECO route's count. Its bank and its slice stages
up to the detailed route are full_run3's.

The ``slice_eco_round2`` row is the flow's own timing of a second ECO
round's route on its own extraction, one SPEF for SS and FF (8 threads,
from full_run4's ECO route), not a sign-off figure.

The ``slice_copies`` rows are the flow's own reports at 8 threads. The
first reruns ``full_run3``'s global-route stage from its clock tree with
layer assignment by resistance alone. The others run the register copies
and that assignment from synthesis on ``full_run3``'s bank views. Their
hold is each stage's worst after its own repair, at SS on a request input
in both stages, where ``full_run3``'s is at FF.

The ``bank_budgets`` rows build the bank from synthesis with the new ready
and tapped budgets (8 threads on 6 cores). The global-route row is the
flow's report, the final row the trial's sign-off run, with the flow's
final TNS.

The first ``bank_crossings`` row is trial B of that record, the flow's
report at 6 threads, with mid-bank feedthrough repeaters, the fitted wire
estimate, slew margins and late ``selected_state`` leaves. Its detailed
route did not converge in the time set and was stopped. The second is
trial C, the same without the repeaters and SLVT crossings, on the bank
with the foot pins.

The ``slice_copies`` global-route row gave no overflow until the
``slice_foot`` record, which found 4,017 gcell edges in the stage's log.

The ``slice_foot`` rows are the flow's own reports at 8 threads. The first
is the global route alone after the channel cells were aligned with their
pins, a change that was dropped. The others run the slice from its
floorplan with the copy pins at the foot of the bank's logic band, on the
``bank_budgets`` trial's views with the abstract's pins moved.

The ``full_run9`` rows are the flow's own reports of ``make signoff`` at
0d376ec, the bank's route row on the route's extraction before its first
ECO round. Its slice rows are the slice trial of that record, on the
bank's trial views up to the global route and its clock-tree views from
the clock tree on, and the slice's route row is read on the route's
extraction at the start of the ECO, after the route repair.

The ``full_run11`` rows are the flow's own reports: the first bank rows are bank A of 0cc9004 (its route stopped in the seventeenth pass), the first slice rows slice C of 17777d5 on that bank's clock-tree views; bank D is 2b75b8b (evict padding) and slice E 8e6750a on bank D's clock-tree views. The ``full_run10`` rows are the flow's own reports. The bank rows come from
a clean clone at 83ff4d8, its route row after 17 of the router's passes,
where the route was stopped. The slice row is the trial's global route
with tracks kept free beside the west mouth's corners, before its repair,
on a bank of 91f7a89 run to its clock tree.

The ``full_run7`` rows are the flow's own reports at 74657e4, the route
rows on the route's extraction before each ECO round, with hold as the
router left it.

The ``full_run6`` rows are the flow's own reports of tries 1, 3 and 4 of
that record (35b63cc, afa6fed, ebccd2e), and the route rows the router's
counts after the ninth pass of try 3, which was then stopped, and after
the tenth of try 4.

The ``full_run5`` row is the router's count after the twelfth pass of the
slice's detailed route in ``make signoff`` at a383b8a, which was stopped
in the next pass with no timing figure.
