.. ============================================================================
.. interface.rst
.. Ports, records, registers and ordering of the slice
.. ============================================================================

=====================================
Mykonos-FSC slice: interface
=====================================

1 Overview
==========

The flow-state cache slice ``fsc_slice`` serves the connection-tracking
lookups of two ingress pipelines. Each pipeline sends at most one request per
cycle on its own request port and receives one response for every request on
its own response port. The slice keeps the state of each flow in one of eight
bank partitions and fetches the state of an unknown flow from the external
flow table behind the memory controller. This document gives everything that
is seen at the slice's ports and registers. All times are in cycles of
``clk`` unless another clock is named.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

=============  =====  ==========  =============================================
Port           Dir    Width       Function
=============  =====  ==========  =============================================
``clk``        in     1           core clock, 1.19 GHz
``rst_n``      in     1           core reset, active low, asynchronous assert
``hclk``       in     1           AHB-Lite clock, up to 500 MHz, asynchronous
``hresetn``    in     1           AHB-Lite reset, active low, synchronous to hclk
``time_gray``  in     16          time base, Gray code, asynchronous
``scan_en``    in     1           scan shift enable
``test_mode``  in     1           test mode: clock gates open
``scan_in``    in     10          scan chain inputs
``scan_out``   out    10          scan chain outputs
=============  =====  ==========  =============================================

``hclk`` may run at any frequency up to 500 MHz, asynchronous to ``clk``.
Chains 0 to 7 pass through banks 0 to 7 and chains 8 and 9 through the top
level. In functional operation ``scan_en`` and ``test_mode`` must be 0.

2.2 Request ports
-----------------

There are two request ports, ``req0_*`` and ``req1_*``. Port 0 is on the north
half of the west edge and port 1 on the south half.

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``reqN_valid``     in     1      a request is present
``reqN_key``       in     120    flow key (5-tuple and zone)
``reqN_handle``    in     24     packet handle, returned in the response
``reqN_op``        in     2      operation (section 3.1)
``reqN_wstate``    in     24     connection state to write (update only)
``reqN_credit``    out    1      one request credit returned this cycle
=================  =====  =====  ==============================================

The request link has valid and credit return but no ready. The sender keeps a
credit count. After initialisation (section 6) the slice returns exactly
``INGRESS_DEPTH`` credits (4) on each port, one per cycle. The sender may
assert ``reqN_valid`` only while its count is above zero, and decrements it for
each request. The slice returns one credit for each request that leaves its
ingress buffer. A request sent without a credit is a protocol error and its
outcome is undefined.

2.3 Response ports
------------------

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``rspN_valid``     out    1      a response is present
``rspN_data``      out    96     response record (section 3.2)
=================  =====  =====  ==============================================

The response link has no back-pressure. The receiver must take one response in
every cycle.

2.4 Header bus
--------------

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``hdr_in_valid``       in     1      header word present (west edge)
``hdr_in_data``        in     512    header word (west edge)
``hdr_out_valid``      out    1      header word present (east edge)
``hdr_out_data``       out    512    header word (east edge)
=====================  =====  =====  ==========================================

A header word presented in cycle ``t`` appears at the east edge in cycle
``t + 2``, in every state of the slice, including while ``rst_n`` is asserted.
The bus has no reset and no back-pressure, and the slice does not read it.
``hdr_out_data`` is undefined while ``hdr_out_valid`` is 0.

2.5 External-table channels
---------------------------

The three channels are on the east edge. Each is a valid/ready link. A record
is transferred in a cycle in which both valid and ready are 1. Once valid is 1
the record is held until it is transferred.

===================  =====  =====  ============================================
Port                 Dir    Width  Function
===================  =====  =====  ============================================
``miss_valid``       out    1      miss record present
``miss_ready``       in     1      the external table accepts it
``miss_data``        out    136    miss record (section 3.3)
``fill_valid``       in     1      fill record present
``fill_ready``       out    1      the slice accepts it
``fill_data``        in     256    fill record (section 3.4)
``evict_valid``      out    1      evict record present
``evict_ready``      in     1      the external table accepts it
``evict_data``       out    256    evict record (section 3.5)
===================  =====  =====  ============================================

2.6 AHB-Lite slave
------------------

The slave is an AHB-Lite completer on ``hclk`` (section 5). It is selected by
``hsel`` and decodes ``haddr[11:0]``.

===============  =====  =====  ================================================
Port             Dir    Width  Function
===============  =====  =====  ================================================
``hsel``         in     1      slave select
``haddr``        in     12     byte address
``htrans``       in     2      transfer type
``hwrite``       in     1      write transfer
``hsize``        in     3      transfer size
``hburst``       in     3      burst type (not used by the slave)
``hprot``        in     4      protection (not used by the slave)
``hwdata``       in     32     write data
``hready``       in     1      previous transfer complete
``hreadyout``    out    1      this slave's transfer complete
``hresp``        out    1      transfer response, 1 for ERROR
``hrdata``       out    32     read data
===============  =====  =====  ================================================

3 Records
=========

3.1 Request operation
---------------------

The operation ``op`` acts on the flow's 64-bit state (section 3.6). Every
operation sets ``last_seen`` to the current time and counts the request.

===  ====================  ====================================================
op   Name                  Effect on the state
===  ====================  ====================================================
0    lookup                ``count := count + 1``
1    update                ``count := count + 1``, ``conn := wstate``
2    lookup, restart       ``count := 1``
3    update, restart       ``count := 1``, ``conn := wstate``
===  ====================  ====================================================

A request for a key that is not cached is parked while its state is fetched
from the external table. If the table has none, the flow is learned with the
state ``count 0, conn 0, last_seen`` now, and the operation is then applied.

3.2 Response record
-------------------

The response record ``rspN_data`` is laid out as follows.

=========  =========  =========================================================
Bits       Field      Meaning
=========  =========  =========================================================
63:0       state      the flow's state after this request
87:64      handle     the request's handle
89:88      status     0 hit, 1 miss (state from the external table), 2 learned
91:90      way        the way that holds the flow
94:92      bank       the bank that holds the flow
95         parked     the request waited behind a miss of its key
=========  =========  =========================================================

Status 3 is never sent. ``parked`` is 1 exactly when status is miss or
learned.

3.3 Miss record
---------------

==========  =========  ========================================================
Bits        Field      Meaning
==========  =========  ========================================================
119:0       key        the flow key
122:120     bank       the bank that sent the miss
125:123     entry      the bank's miss-table entry
135:126     zero       always 0
==========  =========  ========================================================

3.4 Fill record
---------------

The external table answers every miss with exactly one fill that copies the
miss record's ``bank`` and ``entry``.

==========  =========  ========================================================
Bits        Field      Meaning
==========  =========  ========================================================
63:0        state      the flow's state (found only)
64          found      1 if the table holds the flow
67:65       entry      miss-table entry, copied from the miss
70:68       bank       bank, copied from the miss
255:71      ignored    not read by the slice
==========  =========  ========================================================

3.5 Evict record
----------------

==========  =========  ========================================================
Bits        Field      Meaning
==========  =========  ========================================================
119:0       key        the flow key
183:120     state      the flow's state
186:184     bank       the bank that evicted the flow
187         aged       1 if the aging scanner evicted it, 0 if a fill replaced it
255:188     zero       always 0
==========  =========  ========================================================

3.6 Flow state
--------------

==========  ==============  ===================================================
Bits        Field           Meaning
==========  ==============  ===================================================
15:0        last_seen       time base at the flow's last request
39:16       conn            connection state, action and sequence tracking
63:40       count           requests of the flow since learned or restarted
==========  ==============  ===================================================

``count`` and ``conn`` wrap at 2^24. ``last_seen`` is the binary value of
``time_gray`` at the pins five cycles before the bank reads the flow's set
(cycle ``t - 1`` for a hit valid in cycle ``t``), or one cycle earlier when a
bit changes at the sampling edge.

4 Operation
===========

4.1 Bank and set of a key
-------------------------

Every key is hashed to an 11-bit value ``h``. Bank is ``h[2:0]`` and set is
``h[10:3]``. The key is cut into eleven chunks of 11 bits, ``c[i] =
key[11i+10:11i]`` for ``i`` from 0 to 9 and ``c[10] = {1'b0, key[119:110]}``.
Each chunk is rotated left within its 11 bits by ``i`` positions, and ``h`` is
the exclusive OR of the eleven rotated chunks.

4.2 Latency
-----------

A request that hits, with no contention, is answered 9 cycles after it is
valid at its pins: a request valid in cycle ``t`` gives a response valid in
cycle ``t + 9``. The bound is 10 cycles. The aging scanner is not contention
(section 4.5), with one exception: the own slot of a set gives way to four
lookups of that set, and a fifth lookup that meets the same own slot counts
as contended. It waits for the scan's cycles 3 to 5 and is answered within
13 cycles. Lookups of its set that queue behind it count as contended too.
A set takes one read op every 3 cycles, so lookups of one set that come
closer together than that contend with each other. A parked request takes
effect after the fill of its key and every earlier parked request of that
key, and the responses on one port leave in that order.

4.3 Throughput
--------------

The slice sustains one request per port per cycle with uniformly hashed keys.
Each bank accepts two requests per cycle into its request queue
(``REQ_QUEUE_DEPTH``, 8). It looks up at most one per cycle, and alone
sustains about one in two cycles, since each write-back takes a cycle without
a read. Credits of the bank queues
are kept in the slice, so a request whose bank has no free queue entry waits in
its ingress buffer and holds up the requests behind it on that port.

The slice is sized for an external-table round trip of up to 200 cycles at
one miss in 20 requests. Each bank has 8 miss-table entries and 64 context
slots. A bank that has no free miss entry or fewer than two free context slots
holds its lookups until one is freed. Each live miss entry holds one slot more
than its parked requests.

4.4 Time base
-------------

``time_gray`` is a Gray-coded count that the source changes at most once every
four ``clk`` cycles. The slice samples it through a two-flop synchronizer and
converts it to binary. The scanner evicts a flow when ``(now - last_seen) mod
2^16`` is greater than ``TIMEOUT``.

4.5 Aging
---------

When ``CTRL.age_en`` is 1, every bank's scanner visits all 256 sets within
16,384 cycles while the evict channel accepts, using free slots and a slot of
its own 64 cycles after the last scan that took effect. A scan gives way to a
request of its set, so the scanner never moves a hit past the bound of
section 4.2. The own slot gives way to at most four lookups of its set,
whether a lookup cancels its scan or issues while the scan waits for the
set. After the fourth, lookups of that set wait until the scan has issued,
so that a stream of lookups to one set cannot stall the pass. The count starts
again when an own-slot scan takes effect, and while ``CTRL.age_en`` is 0. A flow that is waiting for the
replay of parked requests is never aged. ``TIMEOUT`` is limited to 28,671 ticks, so that a
timeout and a full pass (at most 4,096 ticks) stay below half the wrap of the
time base. A write of a larger value, bits 31 to 16 included, stores 28,671.

4.6 Misses, fills and evicts
----------------------------

A request whose key is neither cached nor waiting is parked in its bank's miss
table and a miss record is sent. Later requests of the same key are parked
behind it, and no second miss is sent. When the fill arrives, the bank
chooses a way of the set: the lowest invalid way first, else the way with the
oldest insertion age, and the lowest such way on a tie. The age is bits 15 to 9 of
the time base when the flow was written (512 ticks a step), and ages are
compared by their distance from the current time modulo 128 steps. A way
whose flow still has parked requests to replay is never chosen. The fill writes the flow there, and the parked requests are
then applied and answered in the order in which they were parked. If the
chosen way held another flow, that flow is sent on the evict channel. Until its
evict record has left the slice, a request for the evicted key is parked and no
miss is sent for it. The miss is sent in the cycle after the evict record has
been transferred, or later.

Rules for the external table:

1. It answers every miss with exactly one fill, in any order.
2. It applies an accepted evict before any later miss of the same key.
3. It accepts each evict record within a bounded time, without waiting for
   the slice to take a fill or send a miss. The slice can hold ``fill_ready``
   low until an evict is accepted, so a table that stops taking evicts while
   it holds a fill can deadlock.
4. While ``rst_n`` is asserted it drops every outstanding miss of this slice and
   sends no fill for them. A fill transferred after the core reset must answer a
   miss sent after it.

5 Registers
===========

5.1 Access
----------

The registers are 32 bits wide at word addresses. A read or write of a size
other than a word (``hsize`` not 2), or of an address not in the map, gets a
two-cycle ERROR response with no wait state before it, in every state of the
core. Writes to read-only registers are ignored.

Registers in the AHB domain (ID, STATUS) respond with no wait state. Registers in
the core domain are reached through a request and acknowledge handshake and
take several wait states, at most 16 ``hclk`` cycles. While the core is in
reset or initialising (``STATUS.core_ready`` is 0), a word access to a core
register completes at once with OKAY, a read returns 0 and a write is dropped.
The bound of 16 ``hclk`` cycles holds with ``clk`` at 1.19 GHz.

5.2 Map
-------

The register map is given in the following table. Counters are 32 bits, wrap,
and are cleared by the core reset and by ``CLEAR``. A counter read counts every
event at the ports before its address phase and none after its last cycle,
and a ``CLEAR`` clears every event before its address phase and none after
its last cycle. ``CLEAR`` reads 0, and bits not listed read 0 and ignore
writes.

=======  ================  ======  =====  ========================================
Offset   Name              Domain  Type   Content
=======  ================  ======  =====  ========================================
0x000    ID                AHB     RO     0x46534301
0x004    STATUS            AHB     RO     [0] core_ready
0x008    CTRL              core    RW     [0] age_en (reset 0)
0x00C    TIMEOUT           core    RW     [15:0] aging timeout, ticks (reset 4096)
0x010    REQ0_COUNT        core    RO     requests accepted on port 0
0x014    REQ1_COUNT        core    RO     requests accepted on port 1
0x018    HIT_COUNT         core    RO     responses with status hit
0x01C    MISS_COUNT        core    RO     miss records sent
0x020    LEARN_COUNT       core    RO     fills with found 0
0x024    EVICT_COUNT       core    RO     evict records sent with aged 0
0x028    AGED_COUNT        core    RO     evict records sent with aged 1
0x02C    CLEAR             core    WO     write 1 to bit 0: clear all counters
=======  ================  ======  =====  ========================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` must be held low for at least 16 ``clk`` cycles. It is asserted
asynchronously and released inside the slice through a two-flop synchronizer.
It reaches the ports through the synchronizer and registers, so outputs can
stay active for three cycles after the cycle in which ``rst_n`` falls, and a
transfer in those cycles completes normally.
It clears the whole core domain: ingress buffers, bank queues, miss tables,
pending writes, the scanner, the response crossbar, the merge stations, the
fill path, the core registers and the counters. Flows cached before the reset
are forgotten without an evict record. The header stations are not reset.

After release every bank writes an invalid tag into each of its 256 sets.
``STATUS.core_ready`` then rises and the credits are returned. The cycle in
which each port becomes live is given in the following table, where ``r`` is
the first cycle in which ``rst_n`` is sampled high.

====================  =========================================================
Port                  First live cycle
====================  =========================================================
``hdr_*``             always live
``reqN_credit``       first credit in cycle ``r + 265``, then one per cycle
``reqN_valid``        live once the sender holds a credit
``fill_ready``        rises in cycle ``r + 266``
``miss_valid``        low until the first miss, after ``reqN_credit``
``evict_valid``       low until the first evict, after ``reqN_credit``
AHB core registers    live once ``STATUS.core_ready`` reads 1, which it does
                      within three ``hclk`` cycles after cycle ``r + 265``
====================  =========================================================

The sender of each request port is reset by the same ``rst_n`` and must clear
its credit count while it is asserted. A request presented while ``rst_n`` is
low, or before the first credit has been returned, is ignored.

6.2 AHB reset
-------------

``hresetn`` must be held low for at least 2 ``hclk`` cycles. It is synchronous
to ``hclk`` and used directly, so the slave takes a transfer in the first cycle
after its release. It clears the slave's state and abandons any handshake with
the core. A write to a core register whose handshake was in progress takes
effect or not, and nothing else happens. The core domain, the caches and the
counters are not affected by ``hresetn`` alone.

6.3 Both resets
---------------

The two resets are independent and may be asserted in any order and overlap.
A core reset during an AHB access to a core register ends the access with
OKAY within five ``hclk`` cycles after ``rst_n`` falls. A read returns 0, or
the value from before the reset if the core had already answered it, and a
write does not outlast the reset. An AHB reset during a counter read leaves
the core unaffected.

7 Ordering
==========

The outcome wherever requests can meet on one resource is given below.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Two requests of one key on one port    take effect and are answered in pin
                                       order
Two requests of one key on both ports  take effect in the order in which the
                                       bank queue accepts them. In one cycle
                                       port 0 goes first. Under back-pressure
                                       the order is free
Requests of different keys             take effect in any order. Responses may
                                       return out of order and carry their
                                       handle
Both ports to one bank in one cycle    both accepted if two queue credits are
                                       free, else the port whose turn it is
                                       goes first: port 0 after reset, then
                                       the other port after each such
                                       conflict
Requests while a miss of the key is    parked in arrival order behind it, even
outstanding or replaying               once the key is valid again
Request for a key whose evict has not  parked, and its miss is sent after the
left the slice                         evict record
Fill and request on one set            the set's operations take effect in bank
                                       issue order, each seeing all earlier
                                       ones
Two fills to one set                   they choose different ways
Fills of one bank                      take effect in any order
Scanner and request on one flow        in bank issue order: an aged flow is
                                       evicted with every update made before
Misses of several banks                leave the miss port in any order
Evicts of one bank                     leave the evict port in the order the
                                       bank made them
=====================================  ========================================
