.. ============================================================================
.. design_review.rst
.. Review findings against the plan, with fixes and tests
.. ============================================================================

===================================
Mykonos-FSC slice: design review
===================================

1 Scope
=======

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan followed. Each
finding below gives the failing case, its severity, the fix now in the design
and the test or run that covers it. Test names are runs of the slice testbench
(``+test=NAME``). Run names refer to the records in ``runs/``.

2 First review
==============

The findings of the first review are listed in the following table.

=====  ==========================================  ========  ==========================================  ==========================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================
DR-1   A queued request of a key hits the newly    serious   Every lookup searches the miss table and    ``order``
       filled tag while earlier parked requests              parks behind a live entry, which stays
       of the key are still waiting, and is                  live until its last replay
       answered before them
DR-2   A write still pending is not seen by the    serious   Pending-write buffer compared at issue      ``order``
       next access of the set, and two fills pick            under a set interlock, so each op sees
       the same way                                          all earlier writes of its set
DR-3   A miss leaves before the evict of the same  serious   Evicted keys stay pending until their       ``evict``
       key and the flow is learned again                     evict leaves the slice, lookups of them
                                                             park, and the external table applies an
                                                             accepted evict first
DR-4   A hit takes two SRAM slots, so a bank       serious   Writes drain in free slots, up to one per   ``workload``
       serves at most 0.5 hits per cycle                     SRAM per drain, with a queue of 8
DR-5   Cross-port order of one key cannot be pin   serious   The order is the bank queue's, and free     ``order``
       order under back-pressure                             under back-pressure (interface section 7)
DR-6   The central channel is over 70% of its      serious   Credits and events ride each bank's         ``slice_bands``, 62.5%
       tracks                                                response link, configuration the row
                                                             feedthroughs
DR-7   The IR split is unreachable with one        serious   Bumps modelled across each pad, drop        not run yet (IR drop)
       source point per bump                                 split 2.25% top and 0.75% bank
DR-8   A handshake between the domains hangs or    serious   Handshake data registers without reset,     ``ahb_reset``, ``sweep_core``
       loses a write when one domain is reset                a core-ready flag that makes the slave
                                                             answer at once
DR-9   The first transfer after a reset release    serious   ``hresetn`` used as a timed synchronous     ``ahb_reset``, ``core_reset``
       is lost                                               input, header stations without reset,
                                                             first live cycles specified
DR-10  The aging scanner starves under load and    serious   The scanner owns one slot in 64 cycles,     ``aging``
       the time base wraps                                   and the timeout is limited
DR-11  The end regions are too narrow for the      serious   End regions sized from their cells and      ``slice_bands``, 61.7%
       wires that change rows                                wires, fill narrowed to 72 bits
DR-12  The worst bank cut is undercounted          serious   Own records leave the west edge, context    bus plan 4.2, ``slice_groute``
                                                             SRAM at the west end of the logic band,
                                                             per-cut count in the bus plan
=====  ==========================================  ========  ==========================================  ==========================

3 Second review
===============

The cases of the second review are listed below. Each held for the plan.

=====  ==========================================  ========  ==========================================  ==========================
No.    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ==========================
SR-1   After a core reset alone, a fill of a miss  serious   The external table drops every outstanding  ``core_reset``
       sent before the reset completes a later               miss of the slice while ``rst_n`` is
       miss that reuses its entry                            asserted (interface section 4.6, rule 4)
SR-2   A newly filled way is aged or replaced      serious   Ways held by a ``FILLED`` miss entry are    ``evict``
       before its parked requests are replayed               excluded from victim choice and aging
SR-3   Replay bursts overflow the crossbar, which  serious   Response credits per bank and port,         ``order``
       has no back-pressure to the banks                     taken at issue
SR-4   Fills and evicts deadlock with the memory   serious   The external table keeps accepting evicts   ``evict``
       controller                                            while a fill or miss waits (interface
                                                             section 4.6, rule 3)
SR-5   A core reset does not revoke the credits    serious   The sender is reset with ``rst_n`` and      ``core_reset``
       that the senders hold                                 clears its count, and the slice returns
                                                             exactly 4 credits after initialisation
SR-6   One response queue per bank blocks one      serious   One crossbar queue per bank and response    ``workload``
       port behind the other and misses the rate             port
=====  ==========================================  ========  ==========================================  ==========================

4 Later architecture changes
============================

The changes below were made after the reviews, to meet timing and the
throughput target. The cases worked for each are listed with the run that
checks them, and their own review follows in section 5.

=====  ==========================================  ========  ==========================================  ==========================
No.    Case worked                                 Severity  Change                                      Covered by
=====  ==========================================  ========  ==========================================  ==========================
LC-1   Header station 1 in the west region leaves  serious   Station 1 moved to the channel east of      bus plan 1, ``slice_groute``
       four bank crossings and three repeaters               column 0, so each cycle crosses at most
       for one cycle (770 ps before the clock                three banks
       to output)
LC-2   The crossbar's arbitration and 96-bit       serious   Grant from registered queue levels, data    ``latency``, ``workload``
       select missed 840 ps by 1,067 ps                      selected a cycle later. Hit latency 9 of
                                                             the 10 allowed
LC-3   Response credits limited the workload to    serious   Crossbar queues of four, backed-up queues   ``workload``
       1,856 requests per 1,000 cycles                       served first, credits counted a cycle
                                                             earlier
LC-4   One core reset register reached the east    serious   A reset register in every unit and one per  ``core_reset``, ``four-state``,
       region late (-751 ps placed)                          bank in its channel. East units and merge   ``top_timing``
                                                             stations leave reset a cycle later, and
                                                             ``fill_ready`` rises in cycle r + 266
LC-5   The crossbar grant crossed the west region  serious   Queues apply a grant a cycle after it and   ``workload``, ``order``,
       twice in one cycle (-48.7 ps after repair)            the arbiter discounts it. A response        ``top_timing``
                                                             credit returns one cycle later; hit
                                                             latency stays 9
LC-6   Station readies depended on a valid that    serious   Stations and final ports grant one input    ``evict``, ``workload``,
       had crossed a bank (-140 ps at the bank's             for the next cycle from registers. At most  ``top_timing``
       input budget)                                         one record every two cycles, as before
LC-7   The drain select of the pending key writes  serious   Each way's drain select reads a copy of     ``workload``, ``order``,
       fanned one valid bit out to the write data            valid of its own, decoded by way, so one    ``evict``, ``aging``,
       of all four key SRAM columns through a                register drives one SRAM column (16 a       ``bank_closure``
       buffer tree of fanout 67 (-120.4 ps at SS,            table). An assertion holds every copy
       u_pending_key/valid[0] to the write data              equal to valid and the entry's way
       of the key SRAM of way 2)
LC-8   The bypass select of the pending key        serious   Every 32-bit group of the bypass data has   ``workload``, ``order``,
       drove the 128 bits of its way into the key            its own copy of the selects, an instance    ``evict``, ``aging``,
       compare through a buffer tree (fanout 61,             of a register module whose hierarchy is     ``bank_closure``,
       -47.5 ps at SS after global route,                    kept (LR-3). An assertion holds every copy  ``bank_lc8``, floorplan
       u_pending_key/select[2][1] to                         equal to the select, and the placed bank's  check
       u_lookup/selected_state[49])                          check counts the copies (LR-4)
LC-9   The payload, configuration and fill         serious   The payload register and each row's         all bench runs, the slice's
       broadcasts crossed three banks' tapped                configuration and fill registers have a     floorplan check (copy
       feedthroughs in one cycle (full_run4's                copy in channel 2 that loads the same       count), flat timing
       sign-off: -247.6 ps at SS into bank 0                 value in the same cycle and drives column
       from the fill row register, -238.4 ps                 2 (payload, configuration) or column 1
       into bank 7 from the configuration row                (fill), so no broadcast crosses more than
       register)                                             one bank before its last tap. Each copy is
                                                             an instance of the kept register module,
                                                             and the slice's floorplan check counts its
                                                             flops
LC-10  With ``CTRL.age_en`` 1, 1 to 2% of          serious   The own slot comes 64 cycles after the      ``latency``,
       isolated hits took 11 to 13 cycles. The               last scan that took effect and keeps up     ``latency_scan``, ``aging``,
       own slot fell every 64 cycles, often right            to 47 cycles of a waiting own-slot scan's   ``workload``, ``random``,
       behind a free-slot scan whose key-buffer              delay, and no free-slot scan starts in its  ``scan-slot``
       room held every op for one or two cycles,             last four cycles. A lookup of a scan's set
       and a lookup of the set that a scan had               cancels the scan instead of waiting for
       just read waited for its resolve stage                it (an own-slot scan once), and the evict
       (three cycles)                                        compare sees records in staging, so a
                                                             lookup no longer waits for them (LR-5 to
                                                             LR-9)
=====  ==========================================  ========  ==========================================  ==========================

5 Review of the later changes
=============================

LC-1 to LC-6 were reviewed against the requirements and the changed plan
by working concrete cases through each change: a lone hit traced pin to pin,
back-to-back grants of one crossbar queue, the credit loop with a full
queue, the release of every reset register, and long back-pressure on a
station. LC-2, LC-4, LC-5 and LC-6 held in every case worked.

LC-7 and LC-8 had a review of their own, in which the cases were worked
through the RTL and the release run's synthesized bank: a lookup of a set in
the cycle after its pending write, a drain and a merge of one entry in one
cycle, a drain beside an allocation in the same way, an entry written again
while its drain waits, reset in mid-traffic and in its first cycle, the
four-state start and scan shift. LC-7 held in every case, and its 16 copies
a table are in the netlist.

LC-9 had a review of its own, in which six cases were worked through the
RTL: fills to banks 1, 2, 5 and 6 in consecutive cycles, a fill at each
edge of the fill unit's reset, lane and payload alignment into columns 1
and 3, configuration and time base into columns 2 and 3, scan shift and the
four-state start, and every bank input and output of the chaining. A
lockstep simulation of the slice before and after the change (1,174
cycles, fills, configuration writes, random requests, a core reset and
shift) found no difference at the pins or the tapped bank inputs. LC-9
held in every case. The review found that the bus report would stop on the
outputs that the copies leave unread, and a sentence of the specification
that gave the payload a copy in every row, and both were corrected.

LC-10 had a review of its own, in which six cases were worked through the
RTL by hand: a lane lookup of the set of a free-slot scan in its cycle 4, a
queue head of that set in its cycle 5, lookups of aged keys one to three
cycles after a scan that took effect, a lookup of a fill's victim in
staging, two cancels of one set in a row, and a key in both the evict table
and staging. The ordering and the resource counts held in every case. The
review found LR-5 and LR-6. LR-7 to LR-9 came to light in longer runs of
isolated hits with aging on, some of them with the own slot waiting for
evict-pending entries, and the ``latency_scan`` run repeats each case.
LR-10 to LR-12 came from pairs of hits around an own-slot scan that gives
way, and from aging switched off between a cancel and its retry. The
``latency_follow`` and ``latency_age_off`` cases repeat them.

The faults found in all the later changes are listed in the following
table.

=====  ==========================================  ========  ==========================================  ==========================
No.    Case worked                                 Severity  Status                                      Covered by
=====  ==========================================  ========  ==========================================  ==========================
LR-1   Header word from station 1 in channel 1     serious   Open. The split rests on 170 ps a bank      flat timing, bus plan 1
       to station 2 in the east region: three                crossing, where the trial views give 222
       crossings and two repeaters in one cycle,             to 229 ps, which leaves nothing of the
       about 810 ps before setup and uncertainty             840 ps. A 1/2/1 split with station 2 in
       (LC-1)                                                channel 3 fits the same figures
LR-2   Both ports at one request a cycle, keys     serious   Open. The workload run prints its rate      ``workload`` (1,997 at the
       uniformly hashed with one miss in 20 and              but does not check it. With the credit      bench mix), a checked run
       the external table answering in 150 or                returned as before LC-5 the rates are the   at one miss in 20 still to
       200 cycles (interface, section 4.3):                  same, so the loss is in the plan: every     be added
       1,976 to 1,997 requests per 1,000 cycles              lookup of a bank is held while no miss
       at 150 (3 of 6 seeds under 1,990), 1,893              entry is free, hits included
       to 1,937 at 200 (LC-3)
LR-3   The bypass select copies of LC-8 in the     serious   Fixed. Each copy is an instance of a        ``bank_lc8``, floorplan
       synthesized bank: 24 of the 96 copy flops             register module whose hierarchy is kept,    check
       remain, because the front end dropped the             and the synthesized bank holds all 96
       keep attribute, so one register drives all            (7,625 flops against 7,529). A keep on a
       128 bits of its way again, and the bank's             packed copy variable was tried first and
       five worst setup paths start there                    also merged (LC-8)
LR-4   The LC-8 assertion compares two registers   minor     The placed bank's floorplan check counts    floorplan check and its
       loaded from one next state in every cycle,            the copies of each table (64 and 32), and   failing case
       so it can't fail and no bench run can see             its failing case removes one
       a merged copy (LC-8)
LR-5   A free-slot scan chosen at count 60 issued  serious   Fixed. Free-slot scans start below count    ``scan-slot`` bench (fails
       at 61 and resolved at 63, when the own                60, so every one has resolved and released  on the RTL before)
       slot came due, so its key-buffer room held            its room before the own slot comes due
       every op for a cycle and the forced scan
       took the next, about 11 cycles for an
       isolated hit (LC-10)
LR-6   The count restarted at each forced issue,   serious   Fixed. The count runs on while the own      ``scan-slot`` bench (fails
       so every delay of a waiting own-slot scan             slot waits and a forced issue keeps the     on the RTL before)
       added to the pass: with a fill's staging              delay, so the own slots stay on a 64-cycle
       in the way each interval took about 70                grid for waits of up to 47 cycles (LR-8)
       cycles, 256 of them over the 16,384-cycle
       bound (LC-10)
LR-7   A lane request of the set of a free-slot    serious   Fixed. The queue head's interlock counts    ``latency_scan``
       scan in its cycle 5 failed its check, and             only the reads of ops that issue
       the interlock of the queue head counted
       its SRAM read as an op, so the request
       issued two cycles late (11 cycles at the
       pins, about one hit in 1,500) (LC-10)
LR-8   An own-slot scan that had waited 64 cycles  serious   Fixed. A forced issue keeps up to 47        ``latency_scan``,
       or more kept the whole delay, so the next             cycles of the delay, so the next own slot   ``scan-slot`` bench (fails
       own slot was due at once and its                      comes at least 16 cycles later              on the RTL before)
       key-buffer hold stopped every op for three
       cycles (11 and 12 cycles for a hit of
       another set) (LC-10)
LR-9   An own-slot scan was never cancelled, so a  serious   Fixed. An own-slot scan gives way to        ``latency_scan``,
       lookup of its set waited for its cycles 4             lookups of its set and is retried as soon   ``scan-slot`` bench (fails
       and 5 (11 to 14 cycles with LR-8)                     as the set is free (LR-11)                  on the RTL before)
LR-10  The retry of a cancelled own-slot scan was  serious   Fixed. The key-buffer hold leaves out the   ``latency_follow``
       due while the cancelled scan still held               room of a scan cancelled in cycle 4, which  (fails on the RTL before)
       its key-buffer room, so the hold stopped              comes back in the next cycle
       every op for a cycle and a hit of another
       set two or three cycles behind the
       cancelling hit took 11 cycles (LR-9)
LR-11  The retry of an own-slot scan never gave    serious   Fixed. The own slot gives way to four       ``latency_follow``,
       way, so a hit of the same set three to six            lookups of its set, and the scan after the  ``latency_stream``,
       cycles behind the cancelling hit waited               fourth cancel holds lookups. Each cancel    ``scan-slot`` bench (fail
       for its cycles 3 to 5 (11 to 14 cycles)               costs a few of the 47 cycles a forced       on the RTL before)
       (LR-9)                                                issue may keep, so the pass bound holds
LR-12  The give-way flag of the own slot was       serious   Fixed. The count of cancels restarts when   ``latency_age_off``,
       cleared only by a forced issue, so after              a forced scan takes effect and while        ``scan-slot`` bench (fail
       ``CTRL.age_en`` was cleared between a                 aging is off                                on the RTL before)
       cancel and its retry, the next own slot
       never gave way (11 to 13 cycles) (LR-9)
LR-13  A stream of hits of one set, one every      serious   Fixed. A lookup of the set that issues      ``aging`` (its stream
       3 cycles, keeps the set busy in every                 while the own slot is due counts as a       check at spacings 1 to 8
       cycle, so the waiting own-slot scan never             give-way, as a cancel does. After the       fails on the RTL before),
       issues and its pass waits for the whole               fourth, lookups of the set are held until   ``latency_stream``
       stream (first record 39 cycles after the              the scan issues, and the fifth waits only
       release for 8 hits, bound 28)                         for the scan's cycles 3 to 5 (13 cycles)
=====  ==========================================  ========  ==========================================  ==========================
