.. ============================================================================
.. slice_ports.rst
.. Run record
.. ============================================================================

Slice request pins and long-wire repeaters
==========================================

1 Cause
=======

Two misses of the release run were read from its routed slice.

The west edge. 111 of the 128 router violations and all 19 shorts lie in a
20 um square beside request port 1. With no cells placed at the floorplan,
``place_pins`` packed the request and response pins of both ports at two
M4 tracks around mid-height, 104 of them between 170 and 180 um, while
``u_ingress1`` sits between 135 and 174 um.

The lookup lanes. The worst slews (549 ps at ``wire4671/A``) and the worst
setup path (-205.5 ps into bank 3) are on lane nets that run 185 um along
the central channel from an INVx6 in the west region to a BUFx16f at the
mouth of channel 1. On the global routes the flow read 266 ps of slew there
and +87.6 ps of setup on the same path class, against 549 ps and -205.5 ps
after extraction. The extracted net carries 41.6 fF and 5.8 kohm of
resistors, where the global route estimated 35.8 fF.

2 Runs
======

Both changes were run together first (build/sx1), from the floorplan, at 8
threads:

- floorplan.tcl laid each port's request and response pins out again at
  six M4 tracks, in name order, outwards from mid-height (port 1 from 183.1
  down to 105.7 um, port 0 up to 260.4 um);
- grt.tcl split wires longer than 80 um in its ``repair_design``.

The global-route stage was then run again for each change alone, at 7
threads, from the clock-tree database of its own floorplan (build/sxa,
pins only; build/sxb, repeaters only). The global router's extra rounds
vary with the thread count (12 or 13 here, 2 in the release run), so only
the repaired figures are compared.

================================  ============  ============  ============  ============
Figure at global route            Release       Both          Pins only     Repeaters only
================================  ============  ============  ============  ============
Setup at SS (ps)                  -86.9         -130.7        -85.0         -98.4
Hold, worst corner (ps)           -89.1         -69.4         -23.6         -89.3
Ingress units, worst setup (ps)   -80.3         -130.7        -45.8         -79.3
Repair buffers for slew, length   94            3,196         85            3,514
================================  ============  ============  ============  ============

With both changes, the detailed route left 51,564, 23,906 and about 22,000
violations after its first three passes, against 27,821, 6,450 and 5,571 in
the release run, and was stopped. After the clock tree, before either
change acts on the repair, the key hash registers of the ingress units
missed setup by 122.2 ps with the pins spread and by 143.2 ps in the
release run.

3 Results
=========

The repeaters alone read 11.5 ps worse than the release run at global
route, with 3,514 more buffers (7% more cells), most misses into banks 3
and 7 on the configuration and lookup buses. Whether they shorten the
routed lanes was not read, because their route was not run alone. The pins
alone read like the release run on setup, 65.5 ps better on hold and 34.5
ps better at the ingress units. Their detailed route (8 threads) left
40,273, 15,359 and 13,920 violations after its first three passes and
1,337 after fourteen, against 27,821, 6,450, 5,571 and 143 in the release
run, and was stopped before its last pass, so no report of where the
violations lie was written. The spread pins route worse than the packed
pins did.

A third layout, four tracks between pins with the key pins nearest
mid-height and the other request and response pins beyond them (build/sxc,
7 threads, global route only), read -98.9 ps of setup at the ingress units
and -110.8 ps of hold at a request input (``req1_key[22]``), worse than
six tracks on both. Its detailed route was not run.

4 Status
========

Neither change is in the flow, and the west edge stays open. Six tracks
between pins take M4 along 155 um of the west edge, where the release
run's pins took 30 um, and routing got worse along all of it. The router's
violation map of a spread layout, which this run did not reach, is the
next thing to read before another pin layout is tried.
