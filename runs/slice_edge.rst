.. ============================================================================
.. slice_edge.rst
.. Run record
.. ============================================================================

Slice cells held back from the request and response pins
========================================================

1 Cause
=======

The release run's slice ended its detailed route with 128 violations and
sign-off found 19 LVS shorts. 111 of the violations and every short lie at
the west edge between 161 and 166 um, where the pins of request port 1 meet
those of response port 1::

  Short  (3.792, 164.653) - (3.816, 164.779)  net:req1_op[1] net:u_response_crossbar/net3158
  Short  (3.276, 164.191) - (3.294, 164.213)  net:rsp1_data[19] net:net4903

Placement put the 538 request and response pins at two M4 tracks between
157 and 209 um, 105 of them in the 10 um around the shorts. The cells within
10 um of the edge in that band (158 to 170 um) already filled the rows to
92%, 96% and 83% in the first three 2 um columns after placement, and the
port buffers, input registers and hold buffers took them to 92 to 102% in
the final layout, while the west region 20 to 30 um from the edge stood at
16 to 20%. Every pin's wire had to drop from M4 to cells packed under it.
Spreading the pins along the edge (``slice_ports``) made the route worse.

2 Fix
=====

A partial placement blockage covers the first 10 um of the west edge, from
5 um below the lowest request or response pin to 5 um above the highest,
with a maximum density of 40%. Global placement honours it. The legalizer
takes a partial blockage for a hard one and failed the placement check on
1,943 cells in the first attempt, so the blockage is removed after global
placement, and the port buffers and later repairs legalize as before.

3 Results
=========

The trial ran from the release run's slice floorplan and bank views in a
build folder of its own, at 4 threads for every stage (the release run used
8). The densities in the band of the shorts after placement are listed in
the following table (standard cells, 158 to 170 um).

============  ===========  ===========
From edge     Release run  Blockage
============  ===========  ===========
0 to 2 um     92%          79%
2 to 4 um     96%          36%
4 to 6 um     83%          55%
6 to 10 um    67%          44%
10 to 20 um   73%          93%
20 to 30 um   16%          93%
============  ===========  ===========

The cells moved east within the west region, which now stands above 90%
from 10 to 30 um in this band. The global router saw no overflow there.
The results are compared in the following table (setup at SS, hold the
worse corner, flow reports; the final rows from the flow's final report on
extracted parasitics).

==================================  ===============  ===============
Figure                              Release run      Blockage
==================================  ===============  ===============
Setup at global route (ps)          -86.9            -85.0
TNS at global route (ps)            -1,810           -1,200
Hold at global route (ps)           -89.1            -108.4
Overflow at global route            0                0
Router violations, passes 0 to 3    27,821 to 1,066  34,240 to 618
Router violations after 16 passes   128              2
Setup, final (ps)                   -205.5           -191.9
TNS, final (ps)                     -46,282          -36,291
Hold, final (ps)                    -102.0           -117.3
Cell area at global route (um2)     9,219            9,141
==================================  ===============  ===============

The two violations left are M4 spacing between bank 3's east edge and
``oe_data[782]`` (554.6 um, 244.6 and 253.1 um). None is at the west edge,
and the M6 end-of-line violations at the east edge of the release run did
not recur. The route took 2 h 2 min at 4 threads with a peak of 26.4 GB,
beside the ``make signoff`` run's own slice route, which left little memory
to spare.

The input hold at the request registers is 15 to 19 ps worse, since the
input registers now stand further from their pins than the reference that
the input delays count from. That miss has its own cause (``slice_input_hold``).

A sign-off run of the trial's final layout (4 threads) read setup -191.9
ps at SS on the lookup lanes into bank 3 (573 endpoints), hold -116.9 ps at
SS and -92.8 ps at FF on 65 to 73 request inputs, and 347 slew misses. Its
first attempt was stopped by the kernel's out-of-memory killer during the
routing check, while the full run's slice sign-off ran beside it.
The routing and LVS checks were then run again alone on the same layout.
LVS found no short, and fails only because the pending row for shorts had
nothing under it. The routing check lists only the two M4 spacing
violations at bank 3::

  fail pending/shorts: nothing fails under the pending row fsc_slice:lvs:shorts: remove the row
  fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_bank3 and oe_data[782] at 554.658 244.596 um, ...

4 Decision
==========

The ``make signoff`` run at 1f22af6 (``full_run``), which ran beside this
trial on the bank with the ECO in the chain and without the blockage,
routed the same dense cells at the west edge with no violation there (4
violations in all, elsewhere). The release run's violations at the edge
therefore did not follow from the density alone in every route, and the
blockage costs 15 ps at the request inputs, whose hold is open. It is not
in the flow, and the density beside the pins stays a risk that this
record measures.

5 Not run
=========

The slice was not rebuilt on the bank with kept select copies
(``bank_lc8``), and no ``make signoff`` has run with the blockage.

6 In the flow
=============

The next ``make signoff`` run (6f23311, ``full_run2``) left 122 router
violations, 113 of them in the band of the pins between 150 and 200 um
within 50 um of the west edge, and the route repair stage left 33 there.
Its placement filled the first 10 um to 91, 96, 78 and 69% in the band of
section 3. The blockage is therefore in the slice's placement stage since
that run. The stage as committed, run alone on that run's floorplan and
bank views at 4 threads, put the blockage from 152.3 to 213.9 um and gave
the densities listed in the following table (158 to 170 um, as above).

============  ===========  ===========
From edge     full_run2    Blockage
============  ===========  ===========
0 to 2 um     91%          80%
2 to 4 um     96%          39%
4 to 6 um     78%          50%
6 to 10 um    69%          45%
10 to 20 um   70%          91%
20 to 30 um   17%          92%
============  ===========  ===========

Setup at placement read -204.8 ps against -199.7 ps (the fill broadcast
through three banks in both), and TNS -3,388 against -3,848 ps. No route or
sign-off has run with it since this trial.

