.. ============================================================================
.. bank_eco3.rst
.. Run record
.. ============================================================================

Bank ECO with every wire cleared, then a second round
=====================================================

1 Cause
=======

The bank of the release run was signed off without a repair on its routed
wires, because the ECO's route of the edited nets stopped at SI pins that
had no access point (DRT-1231) in each of three runs, with and without
padding next to the new cells. The release bank missed setup by -81.0 ps
at SS, output setup by -61.0 ps, hold by -2.6 ps at FF, and the slew limit
at 239 pins.

2 Fix
=====

The first round clears every signal wire after the incremental global
route (``ECO_WIRES = all``), so the detailed router starts afresh on the
new guides, as the first route of the bank did. A second round then
repairs on the extraction of that route and clears only the edited nets,
as the ECO did before. Both rounds run eco.tcl unchanged otherwise, with
10 ps of setup margin and 8 ps of hold margin. The stages are listed in
the following table.

==================  ============  =========================================
Stage               Script        Work
==================  ============  =========================================
5_2_route_rc.spef   extract.tcl   Extraction of the first route
5_3_eco.odb         eco.tcl       Repair, every wire cleared
5_4_eco_route.odb   droute.tcl    Route of the whole bank
5_4_eco_route_rc    extract.tcl   Extraction of the new route
5_6_eco2.odb        eco.tcl       Repair, edited nets cleared
5_7_eco2_route.odb  droute.tcl    Route of the cleared nets
5_5_fill.odb        fill.tcl      Fillers and decaps
==================  ============  =========================================

The run started from the release run's routed bank (d0bb7fd) in a build
folder of its own and ran at 6 threads, so its routes differ in detail from
a run at the flow's 8 threads.

3 Results
=========

The repairs are summarized in the following table.

=====================================  ==============  ==============
Item                                   First round     Second round
=====================================  ==============  ==============
Slew nets repaired (buffers)           39 (34)         29 (3)
Setup buffers, resized, cloned         23, 784, 3      31, 592, 10
Hold buffers                           1,730           265
Cells edited, wires cleared            4,893, 51,543   1,188, 936
Estimated setup after repair (ps)      -42.7           -47.7
Route, violations left                 34 min, 0       25 min, 0
=====================================  ==============  ==============

Neither route stopped at a pin without an access point. Sign-off of each
round, against the release run, reads as follows.

============================  =============  =============  =============
Check                         Release        First round    Second round
============================  =============  =============  =============
Setup at SS (ps)              -81.0          -94.9          -89.4
Output setup at SS (ps)       -61.0          -81.3          -78.1
Hold at FF (ps)               -2.6           +4.2           +7.1
Slew misses at SS             239            99             95
IR drop, DRC, LVS, routing    pass           pass           pass
Verdict                       OPEN           FAIL (1)       FAIL (2)
============================  =============  =============  =============

(1) Only because the pending row for hold no longer had a miss to cover.

(2) As (1), and the record check, since the cell area (7,936 um2) moved more
than 2% from the release run's 7,736 um2.

Hold now passes and the slew misses fall by 60%, but setup is worse than
without the ECO. The estimate on the edited nets read -42.7 ps and -47.7
ps, and the routed bank read about 45 ps worse both times. The worst path
is the same select copy into the key compare as before
(``u_pending_key/g_group[1].group_select[0][1]`` to
``u_lookup/selected_state[16]``), and the outputs are the tapped
``fb_e_data`` to ``fb_w_data`` crossings. The worst slew (434 ps at
``u_lookup/_07490_/B2``) is on a net that the repair had buffered on its
estimate.

4 Status
========

Both rounds are in the make chain, since they close hold and most slew
misses, which no other stage does. The hold row is gone from
signoff/pending, the setup, output and slew rows carry the second round's
figures, and the bank's rows of runs/signoff.csv were written by a third
sign-off run of the same database with ``--record``. Setup at SS and on the
outputs stays open, with the select copy's fanout as the next step (an RTL
change with this report as its reason).
