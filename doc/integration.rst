.. ============================================================================
.. integration.rst
.. Slice placement, power, clocks and timing for chip integration
.. ============================================================================

=====================================
Mykonos-FSC slice: integration
=====================================

1 Design
========

The flow-state cache slice ``fsc_slice`` is delivered as one hard macro. It
holds the top-level logic and eight placed copies of the bank partition
``fsc_bank``, routes signals on M1 to M7 and has its top supply grid on M7 to M9. The
macro is timed at 1.19 GHz (``clk``, 840 ps) with the AHB-Lite slave on
``hclk`` at up to 500 MHz. Its ports, records and registers are given in the
interface specification.

Every figure below was measured on, or written from, the final databases of
the release run (run record ``release_run``, 65dd3ce), unless another run is
named. That run built both levels with ``make signoff`` in a clean checkout,
the slice into ``build/slice/6_final.odb`` and the bank into
``build/bank/6_final.odb``. The bank was built from d0bb7fd, whose flow
inputs for the bank are those of 65dd3ce. Neither database is signed off
(section 7), so every timing, power and layout figure describes the design
as it stands and not a signed-off one.

The hand-off views are written by ``make handoff`` into ``build/handoff``.
Each timing model is written in an OpenROAD session of its own at one
corner, in functional mode and with no driving cell on the clock ports. The
manifest records the database, the corner or mode and the source commit of
each file. The files are listed in the following table.

===========================  ================================================
File                         Content
===========================  ================================================
``fsc_slice.gds``            layout, with the bank's layout merged in
``fsc_slice.lef``            abstract, every layer blocked over the outline
``fsc_slice_SS.lib``         timing model at SS, 0.63 V, 100 C
``fsc_slice_TT.lib``         timing model at TT
``fsc_slice_FF.lib``         timing model at FF
``fsc_slice.v``              netlist without filler and tap cells
``fsc_slice.spef``           parasitics, one extraction corner
``fsc_slice_func.sdc``       constraints in functional mode, as resolved
``fsc_slice_shift.sdc``      constraints in scan shift, as resolved
``fsc_bank.*``               the same set for the bank, from its own views
``fsc_bank_budget_*.sdc``    the bank's port budgets in each mode
``reports/``                 read-back checks, pins, chains, port registers,
                             clock arrival
``MANIFEST.txt``             file, size, hash, database and commit
===========================  ================================================

The kit has one set of extraction rules, so one SPEF serves every corner.
The bank's models are the ones that the slice was built and signed off
with, and are copied from the bank's own view stage.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a rectangle of 732.24 x 366.12 um with its origin at the
lower left corner. The M9 supply straps run the full height and end 9 nm
beyond the north and south edges, so the layout's bounding box is 366.138 um
tall. The abstract blocks M1 to M9 over the whole outline, and the chip
routes no signal across the slice.

2.2 Signal pins
---------------

The pins of each interface are listed below with their edge, layer and span
along the edge, measured from the south or west corner on the final
database of the release run.

========================================  =====  =========  ==================
Interface                                 Edge   Layer      Span (um)
========================================  =====  =========  ==================
Request port 0 (``req0_*``)               west   M4         183.156 - 208.884
Request port 1 (``req1_*``)               west   M4         166.644 - 183.060
Response port 0 (``rsp0_*``)              west   M4         199.572 - 208.788
Response port 1 (``rsp1_*``)              west   M4         157.332 - 166.548
Header bus in (``hdr_in_*``)              west   M6         2.192 - 363.928
Header bus out (``hdr_out_*``)            east   M6         2.192 - 363.928
Miss channel (``miss_*``)                 east   M4         183.060 - 196.212
Fill channel (``fill_*``)                 east   M4         0.756 - 173.460
Evict channel (``evict_*``)               east   M4         154.356 - 182.964
AHB-Lite slave and ``hclk``               north  M5         20.124 - 31.068
``rst_n``, ``time_gray``                  north  M5         21.564 - 30.108
``scan_en``, ``test_mode``                north  M5         29.244 - 29.724
``scan_in``, ``scan_out``                 north  M5, M7     19.932 - 718.800
``clk``                                   north  M5         374.892
========================================  =====  =========  ==================

The header bus spans the same heights on both edges. The scan ports are
spread along the north edge on M5 and M7.

2.3 Supplies
------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the release run's
final database, 1.6 um wide and running north to south. Each net has one
strap every 6.4 um, and the VSS straps lie 3.2 um from the VDD straps, so
the abstract holds 112 VDD and 113 VSS straps on M9. M8 carries horizontal
straps of 1.6 um and M7 the straps of 0.544 um that join the banks' M6
pins.

The drop figures assume bumps of 16 um at a 50 um pitch for each rail, with
the VSS bumps 25 um north of the VDD bumps, so each bump lands on two or
three straps of its net. The static drop budget of 3% is shared as listed
below, because the drops of the two levels add.

=========  ========  ==================  =====================================
Level      Share     Measured            Run
=========  ========  ==================  =====================================
Top        2.25%     4.29% VDD,          ``release_run``, 65dd3ce
                     3.93% VSS
Bank       0.75%     0.53% VDD,          ``release_run``, d0bb7fd
                     0.62% VSS
=========  ========  ==================  =====================================

The top exceeds its share at the mouth of channel 1, around (203.9,
177.9 um), and the bank stays within its own (section 7). Each drop analysis
takes its power from the sign-off power run of its level, at TT with
simulated activity. The bank draws 87.9 mW, and the slice 743.8 mW with
every bank counted at that figure.

3 Clocks and timing
===================

3.1 Clock entry and insertion delay
-----------------------------------

``clk`` enters at the middle of the north edge on M5, and ``hclk`` at the
west end of the north edge beside the AHB-Lite pins. The clock arrival at
the registers was measured flat, from the delivered netlists and
parasitics of both levels with the functional constraints, and is listed
below in ps from the clock pin of the slice. The early column is the
earliest arrival with the 5% early derate, and the mean and late columns
use the 5% late derate. A bank's mean is given as the range over its
capturing and launching registers.

=============================  ========  ========  ========  ========  ========  ========
Registers                      SS early  SS mean   SS late   FF early  FF mean   FF late
=============================  ========  ========  ========  ========  ========  ========
Top, ``clk`` (14,619)          548.6     666.4     727.4     367.4     443.7     487.4
Top, ``hclk`` (82)             47.0      58.4      62.1      29.2      36.2      39.5
Banks 0 and 4, port registers  608.1     709-717   728.3     404.6     471-477   485.6
Banks 1 and 5, port registers  597.7     697-705   715.9     398.3     464-469   477.9
Banks 2 and 6, port registers  598.3     699-707   717.8     397.1     463-468   477.3
Banks 3 and 7, port registers  592.9     692-701   711.5     394.4     459-465   474.1
=============================  ========  ========  ========  ========  ========  ========

A bank's port registers are the 806 registers that take data from its
functional inputs and the 417 that drive its functional outputs (scan and
test ports excluded). Every bank sees the clock later than the top's
registers, by 26 to 51 ps in the mean at SS and by 16 to 33 ps at FF. The
means of the eight banks lie within 25.0 ps of each other at SS and 17.1 ps
at FF, with banks 0 and 4 the latest and banks 3 and 7 the earliest. Against
the top's registers at the other end of their own paths, the port registers
of every bank stand within 18.1 ps at SS and 16.9 ps at FF in flat timing,
inside the 30 ps that the port budgets assume (bus plan, section 5.1).

The slice's sign-off run finds the clock slew at 56.0 ps at TT against its
limit of 60 ps, and the port registers of ``clk`` within 35.6 ps of their
mean arrival at SS against 42 ps.

3.2 Port budgets
----------------

The port budgets of the slice are those of its sign-off configuration. Each
counts from the mean clock arrival at the slice's registers, so a delay
outside the slice must be met against that arrival, which the resolved
constraints name as their reference pin. Every minimum is 0 ps. The budgets
in functional mode are listed below.

==================================  ============  ==================
Interface                           Clock         Input and output
==================================  ============  ==================
Request and response ports          ``clk``       336 ps
Header bus                          ``clk``       378 ps
Miss, fill and evict channels       ``clk``       462 ps
AHB-Lite slave                      ``hclk``      45%, 900 ps
Scan and test ports, chains 0-8     ``clk``       30%, 252 ps
Scan ports of chain 9               ``hclk``      30%, 600 ps
``rst_n``, ``time_gray``            ``clk``       252 ps, input only
==================================  ============  ==================

On the release run the request inputs miss hold with the minimum of 0 ps,
by up to 103.5 ps at SS and 81.4 ps at FF, because their ingress registers
take the clock later than the reference pin (section 7).

``rst_n`` and ``time_gray`` are asynchronous. They keep a bound of 840 ps
from the pin with clock latency ignored and have no hold check. Every
crossing between ``clk`` and ``hclk`` is bounded to 840 ps in the same
way. In scan shift both clocks run at 10 ns and every synchronous port has
30% of that period, 3,000 ps. Every input is taken as driven by
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF.

3.3 Timing views
----------------

Each Liberty model of the slice is written from the routed database and its
SPEF at one corner, because a model written with several corners loaded
gets the slow corner's clock-to-output and hides hold misses at the chip.
The functional constraints are read with the driving cell taken off
``clk`` and ``hclk``, so that the chip's own tree drives them and no 25 ps
cell delay is counted into every arc of the clock pin. The resolved SDC
files keep the project's driving cell on the clock ports, as the sign-off
run read them. The shift constraints of both levels hold ``scan_en`` at 1
and leave ``test_mode`` free. Held at 1 by case analysis, ``test_mode``
stops every clock edge at the clock gates in OpenSTA, and the registers
behind them would go unclocked.

Read back from the delivered files alone, the slice gives a worst setup
slack of -205.5 ps and a worst hold slack of -103.5 ps at SS in functional
mode (``make handoff`` read-back check). The sign-off run of the release run
gave the same two figures, and both are open misses (section 7).

4 Operation
===========

4.1 Resets
----------

The two resets are independent and can be asserted in any order. Their
minimum lengths are listed below.

=============  ==============  ===============================================
Reset          Minimum         Assertion and release
=============  ==============  ===============================================
``rst_n``      16 ``clk``      asserted asynchronously, released through a
               cycles          two-flop synchronizer inside the slice
``hresetn``    2 ``hclk``      synchronous to ``hclk``, used directly
               cycles
=============  ==============  ===============================================

After ``rst_n`` is released every bank clears its 256 sets, and the ports
become live in the cycles listed below, where ``r`` is the first cycle in
which ``rst_n`` is sampled high (interface specification, section 6.1).

====================  ========================================================
Port                  First live cycle
====================  ========================================================
``hdr_*``             always, also while ``rst_n`` is asserted
``reqN_credit``       ``r + 265``, then one credit per cycle
``fill_ready``        ``r + 266``
AHB core registers    within three ``hclk`` cycles after ``r + 265``
====================  ========================================================

Outputs can stay active for three cycles after the cycle in which ``rst_n``
falls, and a transfer in those cycles completes normally. The senders on the
request ports must be reset by the same ``rst_n`` and clear their credit
counts while it is asserted. A core reset alone does not
affect the AHB-Lite slave, and an AHB reset alone does not affect the core.

4.2 Request credits
-------------------

Each request port is a valid and credit link without ready. After
initialisation the slice returns exactly four credits on each port
(``INGRESS_DEPTH``), one per cycle, and then one for each request that
leaves its ingress buffer. The sender asserts ``reqN_valid`` only while its
count is above zero and decrements the count for each request. A request
sent without a credit has an undefined outcome. The response ports have no
back-pressure, so the receiver must take a response in every cycle.

4.3 External table
------------------

The miss, fill and evict channels are valid and ready links on the east
edge. A record is transferred when valid and ready are both 1, and a record
whose valid is 1 is held until it is transferred. The external table must
follow the rules below (interface specification, section 4.6).

1. It answers every miss with exactly one fill, in any order, copying the
   miss record's bank and entry.
2. It applies an accepted evict before any later miss of the same key.
3. It accepts each evict record within a bounded time, without waiting for
   the slice to take a fill or send a miss. The slice can hold
   ``fill_ready`` low until an evict is accepted, so a table that stops
   taking evicts while it holds a fill can deadlock.
4. While ``rst_n`` is asserted it drops every outstanding miss of the slice
   and sends no fill for them.

The miss record bits 135 to 126 and the evict record bits 255 to 188 are
always 0, and fill record bits 255 to 71 are not read.

5 Test
======

Scan is full scan with muxed scan flops. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz, and in functional mode
both are held at 0. ``test_mode`` opens every clock gate. The chains were
traced on the final databases from each ``scan_in`` port through buffers,
inverters and delay cells to its ``scan_out`` port, and are listed below.

=======  ===================  ======================  ========  =============
Chain    Ports                Content                 Flops     Clock
=======  ===================  ======================  ========  =============
0 - 7    ``scan_in[N]``,      bank N's own chain      7,529     ``clk``
         ``scan_out[N]``      only                    each
8        ``scan_in[8]``,      top-level flops         14,583    ``clk``
         ``scan_out[8]``
9        ``scan_in[9]``,      AHB-Lite domain flops   78        ``hclk``
         ``scan_out[9]``
=======  ===================  ======================  ========  =============

The scan flop ``SDFH`` has only an inverted output, so the data inverts at
every flop along a chain, and the test program must allow for it. Chain 8
sets the shift time, 14,583 cycles or 145.8 us a load at 100 MHz. The two
flops of each synchronizer are on no chain.

The shift was simulated on the release run's final databases of both levels,
and every chain passes. Each gives its pattern out after as many shifts as
it holds flops, inverted on chains 0 to 8 and true on chain 9, whose flop
count is even.

6 Estimates
===========

The SRAM views exist at the typical corner only. They are derated by 10% at
SS and FF inside the bank's models, so every timing figure of both levels,
including the delivered models, is an estimate. The kit has no layout for
the SRAMs, so their 72 copies stand as empty cells in the delivered GDS,
and the layout is complete except for them. The power behind the drop
figures takes the SRAMs' power from their Liberty views as given and leaves
glitch power out, so it is an estimate as well.

7 Open items
============

The slice is not signed off. Its sign-off run on the release run ends
SIGNOFF OPEN with 21 checks passed. Slack, electrical, routing, DRC, LVS and
IR drop are open, and so is the check of the levels, because the bank is
open as well. The bank's own run ends SIGNOFF OPEN with 25 checks passed and
slack and electrical open. Every miss of both levels stands on the sign-off
pending list. The open items that bear on integration are listed below with
the section of the project overview (Mykonos-FSC flow-state cache slice,
section Open) or of the design review that holds them.

==========================================  ==================================
Item                                        Where it is followed
==========================================  ==================================
Setup -205.5 ps at SS on the lookup lanes   project overview, Open, slice
into bank 3, output setup -20.0 ps at       setup
``scan_out[5]``
Hold -103.5 ps at SS and -81.4 ps at FF     project overview, Open, slice
on the request inputs                       hold
Flat timing setup into banks 3 and 7        design review, section 2, DR-12;
-245.6 ps at SS, and the shift clock        bus plan, section 7
table missed by every bank
Static drop of the top 4.29% VDD and        design review, section 2, DR-7;
3.93% VSS at the mouth of channel 1         project overview, Open, slice IR
                                            drop
19 LVS shorts and 128 router violations     project overview, Open, slice
at the west edge beside request port 1,     routing, LVS and DRC
16 DRC markers in rules that stock
blocks meet
335 slew misses and one unbuffered port     project overview, Open, repair on
(``scan_out[8]``)                           the routed wires
Bank setup -81.0 ps, outputs -61.0 ps,      project overview, Open, bank
hold -2.6 ps at FF, 239 slew misses
==========================================  ==================================
