.. ============================================================================
.. bank_lc8.rst
.. Run record
.. ============================================================================

Bank bypass select copies kept through synthesis
================================================

1 Cause
=======

Design review LC-8 gives every 32-bit group of the pending tables' bypass
data its own copy of the bypass selects, 96 registers in all. A review of
the change against the release run's synthesized bank found 24 flops named
after the copies where 96 were written, and 7,529 flops in the bank. The
front end had dropped the keep attribute on the copies' always block, so
synthesis merged each copy with its select again. One register a select
then drove all 128 bits of its way into the key compare, and every one of
the bank's five worst setup paths at sign-off started at such a register::

  Startpoint: u_pending_key/g_group[1].group_select[3][1]$_DFF_P_
  Endpoint: u_lookup/selected_state[16]$_DFF_P_
  -55.5   slack (VIOLATED)        (release run, global route)

The bench could not show this, because the assertion that holds each copy
equal to its select compares two registers that are equal by construction
in RTL (design review LR-3 and LR-4).

2 Fix
=====

A keep attribute on a packed copy variable was tried first. It reached the
netlist as a kept wire, but the flops still merged (7,529 flops, none of
them a copy). The copies are now instances of ``fsc_place_register``, the
register module that the top already uses for copies kept at their places.
The module moves to the common RTL and carries ``keep_hierarchy``, because
the bank's synthesis flattens modules below 1,000 gate equivalents. The
synthesized bank holds 7,625 flops, 96 more than before, in six kept
register instances.

The placed bank's floorplan check now counts the copy flops of each table
(64 and 32) and fails on any other count. Its failing case removes one copy
from a placed bank and expects the miss.

3 Results
=========

The bank ran from synthesis to global route in a build folder of its own at
4 threads, on the slice region areas of the release run. The release run's
bank ran at 8 threads, and the ``make signoff`` run at 1f22af6 gave the same
global route to the tenth of a picosecond. Placement and repair differ in
detail between thread counts, so groups away from the copies moved by up
to about 35 ps either way. The global route is compared in the following
table (setup at SS, hold at FF, on global-route parasitics).

================================  ===============  ===============
Item                              Release run      Select copies
================================  ===============  ===============
Flops after synthesis             7,529            7,625
Setup WNS (ps)                    -55.5            -44.9
Setup TNS (ps)                    -4,265           -4,190
u_lookup group WNS, TNS (ps)      -55.5, -1,679    -18.1, -544
u_miss group WNS, TNS (ps)        -32.5, -876      -13.6, -119
u_evict group WNS, TNS (ps)       -9.2, -124       -44.9, -1,031
u_queue group WNS (ps)            met              -24.1
Hold WNS (ps)                     -1.0             -4.0
Overflow                          0                0
Cell area (um2)                   7,736            7,664
================================  ===============  ===============

The paths through the select copies left the worst list. The bank's worst
paths now run from the ``oe_ready`` input to the enables of the 190 evict
data registers, a group that missed by 9.2 ps in the release run at 8
threads. That group was not analysed further in this run.

4 Not run
=========

The trial stopped at global route. Detailed routing, the two ECO rounds and
the bank's sign-off have not run on the copies. The ``make signoff`` run at
1f22af6 builds the bank without them.
