.. ============================================================================
.. full_run6.rst
.. Run record
.. ============================================================================

Full run 6: the bank with the scanner change
============================================

``full_run6`` is ``make signoff`` from a clean clone, at 8 threads on 9
cores, started with each version of the scanner change of LC-10. It was to
build the copies, the resistance-aware routes, the bank budgets, the foot
pins and the fitted estimate together for the first time. Each version was
judged at the bank's global route, and a run was stopped once its global
route showed a path that the next version removed. The last routed the
bank to no violation and was in the bank's ECO at the end of the working
time, so no level reached sign-off.

1 What was run
==============

The clones and their trees are listed in the following table. Each tree
equals the named commit in every flow input (RTL, constraints, flow,
scripts, sign-off configuration, testbench).

=====  ==========================  ======================================
Try    Tree                        Ran
=====  ==========================  ======================================
1      35b63cc                     synthesis to detailed route, stopped
2      between 35b63cc and         synthesis to global route, stopped
       afa6fed (queue compare
       registered, lanes compared
       in cycle 5), not committed
3      afa6fed                     synthesis to detailed route, stopped
                                   after 9 passes
4      ebccd2e, docs of a7fa65d    synthesis to global route, then
                                   ``make signoff`` resumed from the
                                   detailed route, stopped in the ECO
=====  ==========================  ======================================

2 Results
=========

The bank's figures at SS in func mode, from the flow's own reports, are
listed in the following table (worst slack and TNS in ps, hold the worst
after the stage's repair).

=====  ============  ========  =========  =======  ========  ==========
Try    Stage         WNS       TNS        Hold     Overflow  Cell area
=====  ============  ========  =========  =======  ========  ==========
1      placement     -29.3     -9,677     +12.4    n/a       n/a
1      global route  -207.6    -3,994     -7.9     0         n/a
2      global route  -38.2     -851       -20.2    0         n/a
3      placement     -27.8     -9,298     +12.6    n/a       n/a
3      clock tree    -194.4    -14,724    -35.3    n/a       n/a
3      repair        -30.7     -9,805     +4.7     n/a       n/a
3      global route  -45.8     -860       -15.9    0         8,033
4      placement     -29.8     -9,585     +12.4    n/a       7,387
4      clock tree    -148.0    -14,946    -36.3    n/a       n/a
4      repair        -30.3     -9,641     +4.8     n/a       n/a
4      global route  -36.2     -1,506     -16.4    0         8,009
=====  ============  ========  =========  =======  ========  ==========

The worst endpoints at global route were the clock-gate enables of the
pending-key entries in every try. In try 1 the path ran from the queue's
read pointer through the head's set compare and the scan cancel
(-207.6 ps), in try 2 from ``resolve_set`` through the lane compare, in try
3 from the registered compare through the cancel. In try 4 it runs from the
fill's victim way through the write mask, as before LC-10, and ends in three
wire buffers of about 30 ps each to the entry's clock gate::

  u_lookup/victim_way[0]$_DFF_P_/CLK    345.4
  ...
  u_pending_key/wire14165/Y              922.9
  u_pending_key/g_entry[3].u_gate.u_icg/ENA   925.5   required 889.3   slack -36.2

The detailed route of try 4 passed 37,063, 11,820, 9,808, 1,009, 199, 86,
28, 26, 26 and 0 violations in 10 passes (about 88 min at 8 threads on 9
cores), and its ECO stages ran on at the end of the working time.

The detailed route of try 3 passed 36,100, 11,853, 10,143, 1,066, 266,
119, 38, 7 and 7 violations in 9 passes (66 min) before it was stopped
for try 4. The bank of ``bank_crossings`` trial C, with the same foot pins,
estimate and leaves but without LC-10, read -12.1 ps and -518 ps at global
route and routed to no violation in 13 passes.

3 Not run
=========

No ECO finished, and no extraction, sign-off, hand-off view or own check
ran on any try. The slice did not start its flow. Try 4 predates the
own-slot fix of 6851266, which changes only the scan unit's count. The slice's synthesis finished in
tries 3 and 4.
