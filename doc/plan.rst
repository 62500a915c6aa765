.. ============================================================================
.. plan.rst
.. Slice architecture, floorplan and clocking
.. ============================================================================

==========================================
Mykonos-FSC slice: design specification
==========================================

1 Design
========

The flow-state cache slice ``fsc_slice`` holds the connection state of the
flows of two 800GbE ingress pipelines. Each pipeline sends one lookup or
update per cycle. The slice hashes the 120-bit key of each request to one of
eight bank partitions and one of 256 sets, looks the key up in that bank and
returns a 96-bit response with the flow's state. Flows that are not cached are
fetched from the external flow table over the miss and fill channels on the
east edge, and flows that are displaced or idle are written back over the evict
channel. The 512-bit header bus of the pipelines crosses the slice from west to
east in exactly two cycles.

The design has two levels. The bank ``fsc_bank`` is hardened once and placed
eight times (``u_bank0`` to ``u_bank7``). Everything else forms the top level.
The ports, records, registers and ordering rules are given in the interface
specification. This document gives the structure behind them.

The main sizes are listed in the following table.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Core clock                   1.19 GHz (840 ps) at SS, 0.63 V, 100 C
Banks                        8, four-way set-associative, 256 sets each
SRAMs per bank               4 key, 4 state, 1 context (72 in the slice)
Request queue                ``REQ_QUEUE_DEPTH`` = 8 per bank
Ingress buffer               ``INGRESS_DEPTH`` = 4 per port
Crossbar queue               ``RSP_QUEUE_DEPTH`` = 4 per bank and port
Miss table                   8 entries per bank, 64 context slots
Evict-pending table          8 entries per bank
Pending-write buffer         8 entries per bank
Hit latency                  9 cycles, pin to pin
Header latency               2 cycles, pin to pin
===========================  ==================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The SDC clock names are the port names, as listed below.

=========  ====================  =============  ===============================
Clock      Functional period     Shift period   Domain
=========  ====================  =============  ===============================
``clk``    840 ps                10 ns          every datapath, both levels
``hclk``   2.0 ns                10 ns          AHB-Lite slave, top level
=========  ====================  =============  ===============================

The two clocks are asynchronous. The crossings between them are listed in
section 2.3.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` the ports ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. Scan is full scan with
muxed scan flops (``SDFH``). The kit has no scan flop with an asynchronous
reset, so every core and AHB register has a synchronous reset. Clock gates are
``ICGx1`` cells behind the wrapper ``fsc_clock_gate``, whose test enable is
``test_mode``. The reset synchronizer's two flops are the only asynchronous
registers and are not on a chain.

2.3 Resets and crossings
------------------------

``rst_n`` is asserted asynchronously and released through the reset
synchronizer. The top registers the synchronized reset once more as the core
reset, and every place registers it again before use, so no reset net has to
reach its loads across the slice in one cycle. Each top-level unit has its
own reset register among its flops, and each bank is reset from a register in
the channel to its west, so every bank sees a synchronous reset. The merge
stations take their reset from the bank reset register beside them, and the
east units from that of column 3, so both are released one cycle after the
west units. After the reset each bank clears the valid bits of its 256
sets and only then returns its queue credits. ``hresetn`` is released
synchronously to ``hclk`` by the system, as AHB-Lite defines, so the slave uses
it directly and is live in the first cycle after release. The header stations
have no reset.

The crossings are listed below.

==============================  ==============================================
Crossing                        Scheme
==============================  ==============================================
AHB writes and reads of core    four-phase request and acknowledge, each flag
registers                       through a two-flop synchronizer. The request
                                and answer data registers have no reset and
                                hold until acknowledged
Core ready flag to AHB          two-flop synchronizer. While it is 0 the slave
                                answers core registers at once and drops its
                                request
Time base ``time_gray``         two-flop synchronizer per bit. The source
                                changes one bit at most once per four cycles
``rst_n``                       reset synchronizer in the core domain
==============================  ==============================================

The AHB side starts a handshake only when its synchronized acknowledge is 0,
and the core side acts once per rising request. A core reset clears the
acknowledge, and the AHB side, seeing the core not ready, drops its request.
An AHB reset clears the request, and the core drops its acknowledge when it
sees the request fall. So neither reset can leave the other side waiting.

3 Top level
===========

3.1 Units
---------

The top-level units are listed in the following table.

==========================  ==============  ===================================
Unit                        Place           Function
==========================  ==============  ===================================
Ingress (2)                 west region     hash, input register, head
                                            register and buffer with bypass,
                                            credit return
Hash                        west region     key to bank and set (interface
                                            section 4.1), ahead of the input
                                            register
Request distribution        west region     per-bank queue credits,
                                            distribution register
Response crossbar           west region     bank input registers, per bank and
                                            port queues, round robin, output
                                            registers, response credits
Header station 1            channel 1       first header pipeline register
Header station 2            east region     second header pipeline register
Miss merge stations         channels        merge each bank's misses into the
                                            row chain
Evict merge stations        channels        merge each bank's evicts into the
                                            row chain
Final merges                east region     join the two rows, drive the miss
                                            and evict ports, evict done
Fill distribution           east region     fill FIFO, per-bank fill credits,
                                            row broadcast registers (their
                                            copies in channel 2)
AHB slave and registers     west, north     register file, handshakes
Counters                    west region     seven 32-bit event counters
Time base and reset         north           synchronizers, reset registers
==========================  ==============  ===================================

3.2 Hit pipeline
----------------

Cycle 0 is the cycle in which the request is valid at its pins.

=====  ==============  ========================================================
Cycle  Place           Work
=====  ==============  ========================================================
0      top, west       hash, request pins to the ingress input register
1      top, west       head register or bypass, credit check, distribution
                       register, credit returned to the sender
2      channels        lookup lanes in the central channel, payload in the row
                       feedthroughs, bank input register
3      bank            queue write or bypass, issue, set interlock,
                       pending-write compare, SRAM address
4      bank            SRAM read, 120-bit compare, way select, miss and
                       evict-pending compare
5      bank            state update, response build, bank response register
6      feedthroughs    response link to the crossbar input register
7      top, west       queue write, round robin, grant register
8      top, west       granted entry to the response output register
9      pins            response valid
=====  ==============  ========================================================

The hit latency is 9 cycles against a bound of 10. The header bus passes
station 1 at the end of cycle 0 and station 2 at the end of cycle 1, and is
valid at the east pins in cycle 2.

3.3 Request distribution
------------------------

The distribution keeps one credit counter per bank. Each bank returns
``REQ_QUEUE_DEPTH`` credits after its initialisation and one more each time
it issues a request from its queue, so the top needs no copy of the depth.
Both ports send in one cycle if their banks have credits, two if they share a
bank. When both ports want one bank that has one credit, the port whose turn it
is goes. The turn is port 0's after reset and passes to the other port after
each such conflict. A port whose head request has no credit
holds the requests behind it.

The grant runs from registers only. Each ingress keeps its oldest request in
a head register, with the bank as a one-hot target, and the requests behind it
in a buffer of ``INGRESS_DEPTH`` - 1 entries. The head is the head register
when it is full and the input register otherwise. The key is hashed before the
input register, so the target of a bypassing request is registered as well.
The distribution checks the targets against registered per-bank flags for one
credit and for two or more. Each counter and its flags are prepared for every
step from +1 to -2 in parallel with the grant, which then only selects one.
The next head is taken from the buffer or the input register by registered
selects, and the grant only opens the head register's clock gate. The head's
valid bit and one-hot target are registered one cycle ahead, once for the
case of a grant and once without, and the grant selects between the two. Each
bank decides the takes of both ports from its own target bits and credit
flags, and a port's grant is the OR of its takes, so no wide selects lie
between the registers and the grant.

Each port drives its own lane. The lookup fields (valid, bank, set, key, 132
wires) run in the central channel and are tapped by every bank of both rows.
The payload (handle, op, state write, 50 wires) and the configuration run in
the row feedthroughs. Each is driven from two places, which load the same
value in the same cycle: from the west region into column 0, for columns 0
and 1, and from a copy in channel 2 into column 2, for columns 2 and 3. The
payload has one register and one copy for both rows, and the configuration
one of each for every row. No broadcast then crosses more than one bank
before its last tap. The feedthrough outputs of column 1 are not read.

3.4 Response crossbar
---------------------

Each bank sends one response per cycle at most on its own 100-bit response
link, which also carries its queue credit and its ready bit. The crossbar
registers each link, keeps one queue of ``RSP_QUEUE_DEPTH`` entries for every
bank and response port, and serves each port by round robin over the eight
banks. Separate queues for the two ports avoid head-of-line blocking between
them. Each queue returns a credit to its bank for every entry taken, and a bank
issues a lookup or a replay only while it holds a credit for the request's
port, so no response is ever dropped. Queues that hold two entries or more
are served first, by round robin among themselves, because their banks are
short of credits for that port and hold every lookup in their request queues.

The crossbar works in two stages, because the queues of both ports spread
along the whole west region. In the first, the round robin grants from the
registered fill levels of the queues and the valid bits of the input
registers, and the grant is held in the queue as a one-hot slot select. In
the second, only the queue granted in the cycle before drives its entry, and
the port's response is the OR of its eight queues. The queue applies the
grant to its read slot and fill level in the second stage as well, and the
arbiter discounts the grant of the cycle before from the fill levels that it
reads, so the grant crosses the west region only once in a cycle. Every
response is written into its queue, even one that is granted in the cycle in
which it arrives, so the entry still holds it in the second stage. The credit
for a granted entry is returned when the queue applies the grant, one cycle
after the grant, which lengthens the response-credit loop by one cycle.

3.5 Miss and evict chains
-------------------------

Each bank sends its own miss and evict records out of its west edge to the
merge station in the channel to its west (column 0's in the west region). The
station merges them with the row chain arriving from the west and drives the
chain into the bank's west feedthrough, so the chain crosses every bank once.
A station holds one record. Its two ready outputs are registers: in each
cycle it grants one input for the next cycle, and only if its entry will be
empty then, so no ready depends on a valid that has crossed a bank. It weights
the upstream input by the number of banks behind it, so no bank is starved.
An input that is served while the other has nothing takes the turn, and an
idle station grants the input whose turn it is. A station passes at most one
record every two cycles, and a backlog on one input alone passes at that
rate. In the east region the two row chains are
joined and drive the miss and evict ports, whose row readies are registered
grants in the same way. Each evict transferred at the port is reported back to
its bank as an evict done on the row's return wires.

3.6 Fill distribution
---------------------

The fill FIFO in the east region takes one fill record per cycle while it has
room and the core is ready. A fill goes to its bank only while the bank has a
fill credit. Each bank returns two fill credits after initialisation and one
for each fill it takes. The fill is broadcast on its row as bank, entry, found
flag and state (71 bits plus valid), since the miss table holds the key. Each
row has two broadcast registers that load the same value in the same cycle:
one at the east end, which enters column 3 and serves columns 3 and 2, and a
copy in channel 2, which enters column 1 and serves columns 1 and 0. The
feedthrough output of column 2 is not read.

One cycle does not cross the slice, so the core ready flag reaches the east
region through a register in channel 2, and ``fill_ready`` rises one cycle
after the first request credit. The event pulses of the east units reach the
counters through a register in channel 2 as well.

4 Bank
======

4.1 Storage
-----------

The SRAMs of a bank are listed below. Each sits behind a wrapper of the
project, and the wrappers are the only modules that name a kit macro.

=============  =====  =======================  =============  =================
Function       Count  Kit macro                Size (um)      Word
=============  =====  =======================  =============  =================
Keys           4      ``fakeram_256x128``      16.72 x 84.0   valid, age, key
Flow state     4      ``fakeram_256x64``       16.72 x 42.0   state
Contexts       1      ``fakeregfile_64x64``    8.36 x 28.0    next, port, op,
                                                              wstate, handle
=============  =====  =======================  =============  =================

A key word holds the valid bit in bit 127, the insertion age (time base bits
15 to 9) in bits 126 to 120, and the key below them.

4.2 Slots
---------

The SRAMs have one port. In each cycle the bank either reads one set in all
eight SRAMs (a read op) or drains the pending-write buffer, in which case each
SRAM can take one write at its own set. The read ops, in priority order, are
the scanner's own slot (after 64 cycles without a scan), a replay, a fill, a
lookup and a scan in a free slot. A cycle without a read op drains.

The op of each cycle is chosen in the cycle before and held in registers, so
the SRAM address and enables come from registers through a two-level select.
Resources are judged from the previous cycle's counts less the largest need of
that cycle's op, so a release, drain, queue credit or evict done counts one
cycle late. A response credit counts as soon as it is in the bank's input
register, because the response-credit loop bounds the hit throughput. When the
queue is empty the slot goes to the lane registers directly, which keeps the
hit latency at 9 cycles. A lane request that then fails the set interlock or
lacks a resource still takes its SRAM slot, so that cycle drains nothing.

An op is held at issue while its set equals that of a read op in cycle 4 or
5. Each op therefore sees every effect of every earlier op of its set, and
the pending writes need only be compared at issue. A scan is the exception,
because it gives way to lookups. It is cancelled by a lookup of its set that
issues while the scan is in cycle 4, or by a request of its set that waits
in the queue or a lane register in that cycle. A cancelled scan takes no
effect, and the scanner reads the set again. The own slot gives way to
four lookups of its set. Each lookup of the set that cancels the own-slot
scan, or issues while the scan is due, counts. A due own-slot scan also lets
a lookup of its set at the queue head go first, since that lookup would
cancel it. After the fourth, lookups of the set are held at the queue head
and fail their lane check until the scan issues, such a failed lane read
does not keep the scan out, and the scan holds lookups like any other op
until its cycle 5, so that a stream of lookups to one set cannot stop the
pass. While the scan waits for evict room it holds no lookup. The count
starts again when an own-slot scan takes effect, and while aging is off. A lane request of the set that
arrives while the scan is in cycle 5 waits one cycle and issues from the
queue head. A lane request that fails its check reads the SRAMs but is no
op, so it holds no later lookup of its set. The evict compare in cycle 4 also sees the
records still in staging, so evicts in staging hold no lookup. An op is also held until it
has every resource it may use: a response credit for its port (lookup and
replay), room in the pending-write buffer for its largest write count (one for
a lookup or replay, two for a fill, four for a scan), a free miss entry and two
free context slots (lookup), and one free evict-pending entry for a fill or
four for a scan. Reserved resources that the op does not use are released in
cycle 5. When the scanner's own slot comes and the pending-write buffer lacks
room for it, the bank issues no read op until drains have made the room.
The room of a scan cancelled in cycle 4 is left out, because it comes back
in the next cycle and no fill can take it first. When
it lacks evict-pending entries, which only the evict channel can free, the slot
goes to the next op by priority.

4.3 Lookup
----------

In cycle 4 the bank compares the key with the four ways (valid only), with
the live miss entries and with the evict-pending entries. In cycle 5 the
outcome is the first that applies of the following.

1. The key matches a live miss entry. The context is parked at the tail of
   that entry's list, even if the key is valid again.
2. The key is valid in the set. The op is applied and written back, and the
   response has status hit.
3. The key matches an evict-pending entry that is still held at the end of
   cycle 5. A miss entry is allocated in state ``WAIT_EVICT`` and the context
   is parked. No miss is sent until that evict has left the slice. If the
   entry's evict done arrives in cycle 4 or 5, the evict has already left and
   the lookup takes outcome 4.
4. Otherwise a miss entry is allocated in state ``SEND`` and the context is
   parked.

4.4 Miss table and contexts
---------------------------

A miss entry holds its state, the key, the set, the head and tail of its
context list, the way once filled, the found flag and the evict-pending entry
that it waits for. Its states follow the list below.

==============  ===============================================================
State           Meaning and exit
==============  ===============================================================
``FREE``        unused
``WAIT_EVICT``  waits for its evict to leave the slice, then ``SEND``
``SEND``        miss record ready, ``SENT`` when it leaves the bank
``SENT``        waits for its fill, ``FILLED`` when the fill op writes the set
``FILLED``      replays its contexts in order, ``FREE`` after the last
==============  ===============================================================

Contexts are kept in the 64x64 register file as linked lists. Every live
entry owns an empty tail slot, so a park writes the context and the pointer to
a newly allocated slot in one write. A replay reads the head slot, frees it and
moves the head to the next slot. The last replay frees the tail slot as well,
or every completed miss would leak one slot. Each replay is a read op of its
own, so a replay and a lookup of the same key are ordered by the set
interlock.

4.5 Fill
--------

A fill waits in the bank's two-entry fill buffer until its fill op issues.
The fill op reads the set and chooses the victim: the lowest invalid way, else
the way with the oldest insertion age, the lowest way on a tie. Ages step
every 512 ticks, so flows written within one step tie, and a set that keeps
missing within one step replaces its lowest unheld way each time. A way held by a
``FILLED`` entry of the same set is never chosen. If every way is held, the fill
uses its slot, stays in its buffer and is tried again. Replays have priority
over fills, so the held ways are released. The fill writes the key word and the
state (the fill's state if found, else ``count 0, conn 0, last_seen`` now). A
valid victim goes to the evict-pending table with ``aged`` 0.

4.6 Evict-pending table and aging
---------------------------------

The evict-pending table is a FIFO of eight records (key, state, aged). The
bank sends its records in order and frees the oldest on each evict done. A
lookup of a key in the table parks in a ``WAIT_EVICT`` entry.

The aging scanner walks the 256 sets. A scan reads a set and evicts every
valid way that is not held by a ``FILLED`` entry and whose idle time exceeds
``TIMEOUT``, writing its key word with valid 0. The own slot comes 64 cycles
after the issue of the last scan that took effect, and no scan starts in a
free slot in the last four of those cycles, so that none is in flight or
holds room in the pending-write buffer when the own slot comes. An own-slot
scan that has to wait keeps up to 47 cycles of its delay, so the own slots
stay 64 cycles apart on average after short waits. After a longer wait,
which only a stalled evict path causes, the next own slot comes 16 cycles
after the scan, when the scan no longer holds room in the pending-write
buffer. An own-slot scan that a lookup cancels is retried as soon as the
set is free, and the cancel does not put the next own slot off. Each of the
four cancels of one own slot costs it a few cycles of the 47 it may keep,
and after four lookups of its set the scan issues as soon as the set is
free. A pass therefore takes at most
16,384 cycles while the evict path accepts.

4.7 Pending writes
------------------

The pending-write buffer holds up to eight word writes (set, way, key or
state, data). A write to a word already in the buffer replaces it, so there is
at most one entry per SRAM word and the bypass in cycle 4 is a plain select. A
drain writes the oldest entry of each SRAM.

4.8 Initialisation
------------------

After reset the bank writes an invalid key word into every set of all four key
SRAMs at once, which takes 256 cycles. It then raises its ready bit and
returns its queue and fill credits, one per cycle.

5 Floorplan
===========

5.1 Slice
---------

The slice outline is a rectangle twice as long west to east as it is tall.
The eight banks stand in two rows of four. Bank ``b`` is in column ``b mod 4``
(column 0 at the west) and row ``b div 4`` (row 0 at the north). The north row
is placed R0 and the south row MX, so that the logic side of every bank faces
the central channel between the rows. Three vertical channels separate the
columns. No channel is wider than 12 um. The west region holds the ingress,
hash, distribution, response crossbar, the AHB slave and the counters. Header
station 1 stands in the channel between columns 0 and 1 (channel 1), so that
neither cycle of the header bus crosses more than three banks. The east region
holds the final merges, the fill distribution and header station 2.

5.2 Bank
--------

Inside a bank the eight large SRAMs form one wall along the bank's outer edge,
away from the central channel. Each pair of key SRAM columns faces one shared
pin channel (one placed MY, one R0). The two state SRAMs of a column are
stacked. The context SRAM sits at the west end of the logic band, beside the
miss logic. The logic band lies between the wall and the central channel, so
the lookup inputs, the compare and the way select are close to the SRAM pins.
The SRAMs block M1 to M4, so over the wall the bank's horizontal feedthroughs
use M6.

The outline is sized from the trial synthesis at 53% utilization, counted as
standard-cell and macro area over core area. The figures are in the bus plan.

6 Layers and power
==================

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The bank grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top grid has M7 straps over the banks, which join the bank
pins, and M8 and M9 above. The slice is fed from bumps of 16 um at a 50 um
pitch for each rail, modelled as source points across each pad's footprint on
the M9 straps under it. The 3% static drop is shared as 2.25% for the top and
0.75% for the bank, since the drops add. Macro power is taken at full access:
5 mW per 256x128, 3 mW per 256x64 and 1.5 mW per 64x64, which is 33.5 mW per
bank. These are estimates, because the SRAM views are abstract.

6.1 Bank grid
-------------

The bank is fed over its M6 straps, which the top's M7 straps join, so its
own drop is that from the M6 straps down to the cells and SRAM pins. The
sign-off power of the routed bank is 88.7 mW, or 127 mA on each rail at
0.7 V. The SRAMs take 66.9 mW of it at sign-off: 8.4 mW a key SRAM,
6.35 mW a state SRAM and 8.0 mW for the context SRAM. The budget of 0.75%
is 5.25 mV on each rail.

The resistances that set the drop are listed in the following table.

===========================  ==========  ========================
Element                      Width (um)  Resistance
===========================  ==========  ========================
M1 rail                      0.018       70.4 ohm/um
M2 rail                      0.018       46.2 ohm/um
M1 and M2 rails in parallel              27.9 ohm/um
M5 strap                     0.12        3.86 ohm/um
V2, V3, V4 cut                           17.2, 17.2, 11.8 ohm
===========================  ==========  ========================

With M5 straps at 5.4 um, the worst drop (9.75 mV, 1.39%) was at the SRAM
clock buffers at the top of the middle pin channel. The strap that would
serve the channel's west side falls into the 1.08 um halo of the SRAMs, so
those cells reached the next VDD strap over 3.7 um of rail. A cluster
current of about 45 uA then drops 45 uA x 27.9 ohm/um x 3.7 um = 4.6 mV on
the rail, about 3 mV in the via stack from M2 to M5 and 1.7 mV on the M5
strap to the nearest M6 strap, 9.3 mV in all.

The M5 pitch p sets the rail length to the next strap of each net. The
wall's pairs of columns repeat every 53.95 um, which is 19.98 times 2.7 um,
so with p = 2.7 um a strap of each net stands 1.4 to 1.6 um inside the
usable west edge of every pin channel. The rail then drops at most 45 uA x
27.9 ohm/um x 1.6 um = 2.0 mV, and the stack and the strap carry half the
current each, 1.5 and 0.9 mV, which gives 4.4 mV (0.63%). The M5 straps
keep their width of 0.12 um, and the straps of the 5.4 um pitch keep their
places. M6 stays at 5.4 um, because its tracks over the wall carry the
feedthroughs and the sign-off feeds every M6 strap.

The context SRAM draws 11.4 mA on each rail from 19 M4 bars, and three
straps of the 2.7 um pitch cross it. It has its own grid of M5 straps at
0.9 um (nine straps a net, 171 crossings with its bars), which cuts the
current of each V4 crossing to a third.

The bank flow's own drop check (flow/bank/ir.tcl, default switching
activity) ranks grids against each other. On the routed bank of the earlier
grid it reads 1.02% where the sign-off reads 1.39%. The clock-tree stage of
each grid reads as listed in the following table.

====================================  ==========  ==========  ====================
Grid                                  VDD         VSS         Worst point
====================================  ==========  ==========  ====================
M5 at 5.4 um                          0.96%       0.87%       context SRAM
M5 at 2.7 um                          0.63%       0.59%       context SRAM
M5 at 2.7 um, context SRAM at 0.9 um  0.33%       0.29%       SRAM clock trunk
====================================  ==========  ==========  ====================

The routed bank of this grid reads 0.52% on VDD and 0.56% on VSS at
sign-off, at the top of the west pin channel, beside the SRAM clock buffer
of way 0.

6.2 Slice grid
--------------

Inside a channel the current climbs from the M1 rails to the M5 straps and
along them to the nearest M6 strap, which cross the channel every 21.6 um
(the feedthrough tracks leave no room for more). For a current density J,
M5 straps of width w at a pitch p, sheet resistance R and a span L between
M6 straps, the drop along the strap is J p R L^2 / (8 w). The slice draws
about 4 uA/um2 on average (749 mW at 0.7 V over 0.268 mm2 in the sixth
run's sign-off), and its densest cells (clock buffers and the header
stations) several times that. At 20 uA/um2, with 0.12 um straps at 5.4 um
and 0.46 ohm a square, the M5 part alone is about 3.5%, which matches the
sixth run's 4.23% at the clock buffers of channel 1. Straps of 0.216 um
at 2.7 um lower p/w from 45 to 12.5, so that part falls by 3.6 times. The
extra straps stop at the central channel, where the banks' M5 pins sit on
tracks clear of the 5.4 um straps. An estimate of the drop on the sixth
run's tree, with the banks' power spread over their outlines, gave 2.56%
in channel 1 and 2.25% in the west region with the old straps, and 0.68%
and 1.23% with the new ones.

7 Timing corners
================

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, in
both modes, with 5% OCV on cells and nets, a setup uncertainty of 25 ps and a
hold uncertainty of 8 ps. The SRAM views exist at the typical corner only, so
they are derated by 10% at SS and FF. Their inputs need 50 ps of hold.
