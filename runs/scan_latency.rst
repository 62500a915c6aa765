.. ============================================================================
.. scan_latency.rst
.. Run record
.. ============================================================================

Hit latency with the aging scanner on
=====================================

A hit with no contention must be answered within 10 cycles, pin to pin, and
the aging scanner is the bank's own work, not contention. The ``latency``
run used to ask only that at most one hit in five be later than 9 cycles
with ``CTRL.age_en`` 1, and it passed while 1 to 2% of isolated hits took
11 to 13 cycles. This record gives the stronger run, the two causes it
found and the RTL change that removes them (design review LC-10).

1 What was run
==============

The aging part of ``latency`` now caches 256 flows, one in each group of
eight sets of every bank, writes ``TIMEOUT`` 28,671 so that nothing ages,
and sets ``CTRL.age_en``. It then sends 768 hits one at a time, each on a
random port to a random cached flow with a random op, in 12 rounds of 64.
The even rounds are spaced 15, 17, 19, 21, 23 and 25 cycles apart, so each
meets every phase of a 64-cycle own slot, and the odd rounds 15 to 25
cycles at random. The run fails if any hit takes more than 10 cycles, and
its ``FIGURE hit_latency_cycles`` is the worst hit of the whole run, aging
off and on. The seed is fixed. The run takes 1.4 s (0.6 s before).

::

  make bench-build BENCH_JOBS=3
  make bench-latency
  build/bench/obj/Vfsc_tb +test=latency +latency_hits=1536 +latency_seed=7 +period_ns=0.84

2 Causes
========

Two causes were read from traces of the RTL before the change (6eb55f9).

- The own slot fell every 64 cycles whatever the free-slot scans did. When
  it came due one or two cycles after a free-slot scan, that scan still
  held four entries of the pending-key buffer, so ``scan_hold`` stopped
  every op until the release, and the forced scan then took the next slot.
  Most late hits fell at one phase of the period and took 11 cycles.
- A lane request for the set that a scan had read one cycle earlier failed
  the set interlock, went into the queue and waited for the scan's resolve
  stage, so it took 12 cycles (every try, all banks, both ports), and 11 or
  12 at two cycles after.

3 Change
========

The own slot now comes 64 cycles after the issue of the last scan that took
effect, and no scan starts in a free slot in the last four of those cycles,
so none is in flight when the own slot comes. An own-slot scan that has to
wait keeps its delay, so the own slots stay on a 64-cycle grid and a pass
still takes at most 16,384 cycles. A scan in a free slot gives way to lookups: a lookup
of its set that issues while the scan is in cycle 4, or a request of its set
waiting in the queue or a lane register then, cancels it, and the scanner
reads the set again later. Both cases are known in cycle 4, so the scan's
aged ways are cleared there and the pending-write enables of cycle 5 see no
cancel. A lane request of the set that arrives while the scan is in cycle 5
waits one cycle and issues from the queue head (10 cycles). The evict
compare also matches records still in staging, at the entry that they will
take, so a lookup no longer waits for a fill's or a scan's staging. Own-slot
scans are never cancelled.

The first version of the change (35b63cc) also compared the queue head and
the lanes in cycle 5. The bank's global route in a full run read -207.6 ps
at SS on that path, from the queue's read pointer through the head's set
compare and the cancel to the clock-gate enables of the pending-key
entries, so the compare moved to cycle 4. With the queue compare registered
but the lanes still compared in cycle 5 the same stage read -38.2 ps, from
``resolve_set`` through the lane compare, so the lane compare in cycle 5
was dropped as well (afa6fed). That stage still read -45.8 ps on the same
enables, from the registered compare through the cancel, where the path
had started at the aged-ways register. Since both cancels are known in
cycle 4, the scan's aged ways are now cleared there, before their
register, and the enables of cycle 5 see no cancel (ebccd2e).

A review of the change found two faults in the own-slot count (design
review LR-5 and LR-6). A free-slot scan could start at count 60 and resolve
when the own slot came due, and the count restarted at each forced issue,
so the delays of waiting own-slot scans added up over a pass (about 70
cycles an interval with a fill's staging in the way). The count now runs
on to 127 while the own slot waits, a forced issue subtracts 63, and
free-slot scans start below 60. The bench ``tb/fsc_bank_scan_tb.sv``
(``make scan-slot``, in CI) drives the scan unit as the bank does: a
free-slot scan started at every offset from 50 to 66 cycles after a forced
scan, 40 forced scans that each wait six cycles, and a cancelled scan. It
fails on the unit before the fix with 41 errors (the own slot due with a
free-slot scan in flight at cycle 2282, and each of the 40 forced scans
late on the grid, the first seven by 6 to 42 cycles) and passes after
it.

4 Results
=========

The aging part of the run gave the following counts of 768 hits.

=====================  ==========  ======  =============  ==============
RTL                    Worst       At 10   Over 10        Run
=====================  ==========  ======  =============  ==============
6eb55f9 (before)       12          10      11             seed 1
35b63cc                9           0       0              seed 1
afa6fed                9           0       0              seed 1
ebccd2e                9           0       0              seed 1
6851266                9           0       0              seed 1
=====================  ==========  ======  =============  ==============

On the RTL before the change, seeds 1 to 30 gave hits over 10 cycles on
every seed (2 to 13 of 768, mean 9.6, and 13 to 29 of 1,536), worst 12 and
twice 13 or 14. With free-slot scans turned off in a scratch copy, the run
passed with a worst of 10, and with bank mutant 13 (``scan_hold`` held by
every pending key write) 232 of 768 hits were late.

5 Cases around a scan of the hit's set
======================================

Longer runs with aging on still gave 11 to 14 cycles in three cases, each
at the bank's scanner (design review LR-7 to LR-9). The ``latency`` run
now also places hits at the scanner from the pins, in a bank that holds
idle flows aged past ``TIMEOUT`` 2, with the time base stopped.

- A free-slot scan of the hit's set. Every ninth set holds two idle flows,
  whose first evict record marks the scan of a set five further on, which
  holds a flow to hit and two idle flows. Two rounds without a hit measure
  the gap between the records. Later rounds aim one hit at each cycle 0 to
  9 of that scan on each port, so the scanner evicts idle flows of the
  hit's own set. The run fails unless the hits that put the scan off end
  at the scan's cycle 4, which checks the aim.
- An own-slot scan that had to wait. With the evict channel held, the
  scanner stages the evicts of three sets and the scan of the fourth waits
  for evict-pending entries past its own slot. The channel then takes one
  record, none for 60 cycles and every one after. One hit goes 1 cycle
  before to 12 cycles after that release, to a set 40 further on, and in a
  second sweep to the waiting scan's own set. The scan issues 3 cycles
  after the release, so the hits reach their lane register from two
  cycles before its issue to eleven after.

On 6851266 the cases gave these latencies (cycles). A free-slot scan in
cycle 5 took 11 because the lane request failed its check and the queue
head's interlock then counted that failed read as an op (LR-7). A forced
issue after a wait of 64 cycles or more left the count at 64, so the next
own slot came due at once and its key-buffer hold stopped every op for
three cycles (LR-8). A hit of the own-slot scan's set waited for the scan's
cycles 4 and 5, since such a scan was never cancelled (LR-9).

=================================  =====================  ==================
Case                               6851266 (worst, over)  After (worst, over)
=================================  =====================  ==================
Free-slot scan, cycle 0 to 9       11, 2 of 20            10, 0 of 20
Waiting own slot, other set        12, 2 of 14            10, 0 of 14
Waiting own slot, same set         14, 4 of 14            10, 0 of 14
=================================  =====================  ==================

The change counts only the reads of ops that issue in the queue head's
interlock, keeps at most 47 cycles of a waiting own-slot scan's delay, so
the next own slot comes at least 16 cycles later, and lets an own-slot scan
give way once to a lookup of its set. The retry that follows holds lookups
as before, so a stream of lookups to one set cannot stall the pass, and the
cancel restores the count, so it does not put the next own slot off. The
``scan-slot`` bench now also drives waits of 6, 40 and 47 cycles (every own
slot on the 64-cycle grid), waits of 48, 70 and 100 cycles (next own slot
at least 16 cycles later) and an own-slot scan cancelled in cycle 4 and in
cycle 5 (set read again, retry at once without giving way, next own slot
128 cycles after the last scan that took effect). On 6851266's scan unit,
with ``scan_yield`` tied to 1, it fails with 18 errors, the first two after
the waits of 70 and 100 cycles, where the next own slot came due in the
cycle after the forced scan::

  ERROR cycle 8241: the own slot comes due less than 16 cycles after the forced scan of cycle 8240
  ERROR cycle 8469: the own slot comes due less than 16 cycles after the forced scan of cycle 8468
  SCAN SLOT FAIL: 18 errors

6 Cases around an own-slot scan that gives way
==============================================

With the give-way of section 5, three cases still took 11 to 14 cycles
(design review LR-10 to LR-12). The ``latency`` run now covers them in
bank 0 with the layout of the waiting own slot above, and the evict
channel released in cycle ``R``.

- ``latency_follow``: a hit of the waiting scan's set at ``R + 1`` or
  ``R + 2``, which cancels the scan, then a hit on the same port one to four
  cycles later to set 40, or three to six cycles later to the same flow. The
  run checks from the waiting set's first evict record that the first hit
  met the scan.
- ``latency_age_off``: a write of ``CTRL`` with ``age_en`` 0, aligned to the
  AHB clock so that each of ten leads moves its arrival in the bank by one
  cycle, around a cancelling hit at ``R + 1``. A fill then leaves a victim in
  the evict-pending table, ``age_en`` is set again, one record is released,
  and a hit of the same set goes 0 to 4 cycles after that release. Leads 6
  to 3 switch aging off from the scan's issue to its retry, and the run
  fails unless each offset sees such a lead.

On 7064d51 the cases gave these latencies (cycles, second hits by lag, and
the aging-pause hits at offsets 1, 2 and 3 for leads 6 to 3). The retry was
due while the cancelled scan still held its key-buffer room, so the hold
stopped every op for a cycle (LR-10). The retry never gave way, so a hit of
the same set waited for its cycles 3 to 5 (LR-11). The give-way flag
outlived a pause of aging, so the next own slot never gave way (LR-12).

======================================  =================  ================
Case                                    7064d51            3e63161
======================================  =================  ================
Same set, first hit at R + 1, lag 3-6   14, 13, 12, 11     10, 10, 9, 10
Same set, first hit at R + 2, lag 3-6   13, 12, 11, 9      10, 9, 10, 9
Other set, first hit at R + 1, lag 1-4  10, 9, 11, 10      10, 9, 9, 10
Other set, first hit at R + 2, lag 1-4  9, 11, 10, 9       9, 9, 10, 9
Aging paused, offsets 1, 2, 3           13, 12, 11         10, 9, 10
======================================  =================  ================

The change (f706920) leaves out of the key-buffer hold the room of a scan
cancelled in cycle 4, lets the own slot give way to four lookups of its
set, and restarts that count when a forced scan takes effect and while
aging is off. On 7064d51 the ``latency`` run fails with 21 hits over 10
cycles; on 3e63161 it passes with a worst of 10, and the ``aging``
(``idle_pass_cycles`` 993, saturated bank 7,881 to 14,665 cycles),
``workload`` (1,996 requests per 1,000 cycles) and ``random_1`` runs pass.
The run grew from 50,235 to 129,949 cycles and from about 5 s to about 20 s.
The ``scan-slot`` bench now checks four cancels with ``scan_yield`` 1 and a
fifth scan that holds lookups, the restart after one to three cancels, and
aging switched off in the cancel cycle and one later. On 7064d51's scan
unit it fails with 92 errors.

7 Not checked
=============

The scanner cases run in bank 0 only, one hit for each cycle and port in
the free-slot case and one random port for each delay in the own-slot
case. The delay of the waiting scan from the release (3 cycles) was read
from a trace of the RTL, not from the pins. Only a wait for evict-pending
entries is run, not one for room in the pending-write buffer. The cases of
section 6 also run in bank 0 only, with the second hit of the same set on
the first hit's flow, and the aging-pause sweep rests on the default clock
periods for its alignment.
