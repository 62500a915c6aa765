.. ============================================================================
.. bus_plan.rst
.. Long buses, track budgets and bank port budgets
.. ============================================================================

==================================
Mykonos-FSC slice: bus plan
==================================

1 Buses
=======

Every long bus of the slice runs west to east on the horizontal layers M4 and
M6. Partitions route on M1 to M6 and the top on M1 to M7, so over a bank the
top has only the vertical M7, and a west-east bus of the top either runs in a
channel or passes through the banks of a row as a feedthrough. A feedthrough
is a pair of bank pins joined inside the bank, west edge to east edge. The
bank buffers each feedthrough bit at both pins and about once between them,
three cells a bit in the bank of its ECO, so the top places no repeater
between the banks of a row and the bank's output buffer drives across the
10.53 um channel into the next bank.

The buses are listed in the following table. Wires are counted per bank
edge. A shift bus is a feedthrough whose width changes by one link or bit
per bank, so that all eight banks can be identical (section 3).

========================  =====  ======  ================  ============  ======================================
Bus                       Wires  Dir     Route             Layers        Registers
========================  =====  ======  ================  ============  ======================================
Lookup lanes (2 ports)    264    W to E  central channel   M4, M6        distribution register (west), bank
                                                                         input register
Payload lanes             100    W to E  row feedthrough   M6, M4        the same and its copy in channel 2,
                                                                         tapped by every bank
Configuration and time    33     W to E  row feedthrough   M6, M4        row register (west) and its copy in
                                                                         channel 2, bank input register
Header bus                257    W to E  row feedthrough   M6            station 1 (channel east of column 0),
                                                                         station 2 (east region)
Miss chain                128    W to E  row feedthrough   M6, M4        merge station west of every bank
Evict chain               190    W to E  row feedthrough   M6, M4        merge station west of every bank
Own miss record           128    W       west edge         M4            bank output register, station
Own evict record          190    W       west edge         M4            bank output register, station
Fill broadcast            72     E to W  row feedthrough   M6, M4        fill row register (east) and its copy
                                                                         in channel 2, bank fill buffer
Response links (shift)    400    E to W  row feedthrough   M6, M4        bank response register, crossbar
                                                                         input register (west)
Response credits (shift)  8      W to E  row feedthrough   M4            crossbar, bank credit counter
Evict done (shift)        4      E to W  row feedthrough   M4            evict port (east), bank
Fill credits (shift)      4      W to E  row feedthrough   M4            bank, fill distribution (east)
========================  =====  ======  ================  ============  ======================================

Row 0 carries the valid bit and header bits 255 to 0, and row 1 carries bits
511 to 256 and leaves one feedthrough bit unused. The chains are joined in the
east region, where the final merges drive the miss and evict ports.

The buses as built are listed, register by register, in the document
"Mykonos-FSC slice: buses as built", which ``make bus-report`` generates from
the final databases of both levels. Its section 1 gives the stations, section
2 the layers and repeaters of the top, section 3 the bank's feedthrough pins
and cells, section 4 the clock trunk to each bank and sections 5 to 7 the flat
timing of each bus and crossing and the port budgets that follow from it. The
request and response ports, the AHB-Lite slave and the scan links are listed
there too.

The header bus crosses the slice in two cycles with no cell in the banks, so
the two stations split the four bank crossings between three register stages.
The estimates below take 378 ps of port budget at each edge, about 170 ps per
bank crossing and 30 ps per channel repeater.

=========================  ===================  ===========================
Stage                      Crossings            Estimate (ps)
=========================  ===================  ===========================
West pins to station 1     column 0             378 + 170 = 548
Station 1 to station 2     columns 1 to 3       3 x 170 + 2 x 30 = 570
Station 2 to east pins     none                 378
=========================  ===================  ===========================

Station 1 therefore stands in the channel between columns 0 and 1. In the west
region it would leave four crossings and three repeaters (770 ps before the
clock-to-output delay) for the second cycle.

In the sixth run the bank crossings of the header take 118 to 176 ps, and the
second stage would keep 64.8 ps of slack at SS with the skew at 30 ps. The
first stage misses by 23.3 ps, because station 1 is clocked about 167 ps
before the mean register arrival from which the pins' budget of 378 ps counts
(buses as built, section 6).

2 Floorplan figures
===================

The floorplan is solved from the synthesized areas by region (runs records
``bank_outline`` and ``slice_regions``). Each top-level unit is mapped to the
west region, a vertical channel or the east region, the end regions are sized
for 57.5% after the 16% that placement adds, and the bank takes the lowest
core in 2.16 um rows whose width, from the 2:1 balance of the slice, holds its
cells and SRAMs at 53%. The figures are listed below.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Bank cells, synthesized      about 44,400 (5,746 um2), nine SRAMs (8,661 um2)
Bank core                    161.57 x 172.80 um, 52.3% at floorplan
Bank die                     163.73 x 177.12 um
SRAM wall                    84 um deep along the bank's outer edge
Logic band                   88.8 um deep, facing the central channel
Slice die                    730.08 x 365.04 um, 2:1
Vertical channels            12.00 um
Central channel              10.80 um
West region                  27.16 um, 49.5% of its rows at synthesis
East region                  12.01 um, the width of a channel
===========================  ==================================================

The slice width is four banks, three channels and two end regions, and its
height is two banks and the central channel. The 2:1 outline leaves about
39 um for both end regions together. The west region holds nearly all the
top's cells, and the east region is held at a channel's width because about
500 chain and fill wires change rows there.

3 Feedthroughs of identical banks
=================================

All eight banks are the same hardened block, so a bus that serves one bank
at a time is shifted by one position at each bank. The response links enter
a bank's east edge as three links (``rl_e``) and leave its west edge as four
(``rl_w``), with the bank's own link in the lowest position. At the west end
of a row, column 0 delivers the links of columns 0 to 3 in that order. The
response credits enter the west edge as eight bits, the bank takes the lowest
two, and six leave the east edge. The evict-done and fill-credit buses work the
same way in their own directions. The inputs that the row ends leave unused
are tied to 0 at the top.

Each feedthrough leaves the bank on the track and layer on which it enters.
The header and most of both chains stand on M6 over the SRAM wall, up to
174.9 um in the bank's frame. The logic band holds the rest on M4 and M6,
from the central channel up: the payload, configuration and fill broadcast
(2.2 to 14.4 um), where the slice's copies of their registers stand at
channel 2's mouth, then 200 chain crossings moved off the wall's foot, the
response links and shift buses (29.1 to 53.6 um), and the own records (53.7
to 88.1 um). The pins of each bus and their tracks are
listed in the document "Mykonos-FSC slice: buses as built", section 3.

4 Track supply and demand
=========================

4.1 Supply
----------

Supply is counted per cut with the bank's grid as built by the flow: M1 and M2
rails, M5 straps of 0.12 um in pairs at a 2.7 um pitch (design
specification, section 6.1), and M6 straps of 0.288 um in pairs at a 5.4 um
pitch. The vertical M5 straps take no horizontal track. A strap pair and its spacing take 12 of the 84 M6 tracks of each
pitch (14%). The pitches are 48 nm on M4 and M5, 64 nm on M6 and M7, and 36
nm on M3.

The horizontal supply at a cut through a bank, just inside its west edge, is
given in the following table.

===========================  ============  ============  ======================
Band                         Height (um)   Layer         Free tracks
===========================  ============  ============  ======================
Whole height                 172.8         M6            2,316
Logic band, clear of the     60.8          M4            1,266
context SRAM
Total                                                    3,582
===========================  ============  ============  ======================

The SRAM wall blocks M1 to M4, so over the wall only M6 is available, and the
context SRAM blocks M4 for 28 um of the logic band at the west edge.

4.2 Demand
----------

The wires that cross each cut are listed below.

===========================================  =========  =======  ==============
Cut                                          Demand     Supply   Share
===========================================  =========  =======  ==============
Bank west edge, column 0 (worst cut)         1,512      3,582    42%
Bank east edge                               1,094      3,582    31%
Central channel, horizontal                  264        393      67%
End region, horizontal cut at the central    about 600  1,335    45%
channel (vertical tracks)
===========================================  =========  =======  ==============

The west edge of a bank carries the payload and configuration (133), header
(257), both chains (318), the bank's own records (318), the fill broadcast
(72), four response links (400) and 14 shift bits. The share above counts the
buses alone. The bank's own horizontal wiring in the logic band comes on top
and is measured by the global route (section 6).

The central channel is 10.8 um tall and gives 225 M4 and 168 M6 tracks. It
carries the two lookup lanes (264 wires) and the clock trunk. Credits, events
and configuration ride the response links and the row feedthroughs, which
keeps the channel at 67% before the clock (review item DR-6).

In the west region the links of both rows turn toward the crossbar and the
response ports, and the request ports turn toward the distribution register.
In the first floorplan the vertical tracks of the 20.77 um region were 433 on M5, 577 on M3 and 325
on M7, and about 600 wires crossed its middle (review item DR-11).

5 Bank port budgets
===================

5.1 Margins
-----------

A port budget splits the 840 ps of one crossing between the top and the bank.
Besides its data delays and the setup time of the capturing register, each
crossing must hold four margins, and each margin is carried by one side, as
listed in the following table.

=================================  ==========  ================================
Margin                             Side        Value
=================================  ==========  ================================
Setup uncertainty                  bank        25 ps, which the bank's
                                               constraints apply at its ports
Derate of the bank register's      bank        5% of its clock latency beyond
unshared clock path                            the path it shares with the top
Derate of the top register's       top         5% of its clock latency beyond
unshared clock path                            the shared path
Skew between the bank's port       top         at most 30 ps
registers and the top's
=================================  ==========  ================================

The budgets assume that the clock reaches the port registers of every bank
at most 30 ps from those of the top, early or late. In the sixth run the
tree reached the port registers of banks 3 and 7 about 120 ps after the
top's (buses as built, section 4), and the measured skew of the crossings
spanned -136 to +268 ps. In flat timing on the eighth run's global routes
every bank stands 16 to 25 ps before the top at SS and 15 to 21 ps at FF
(run record ``slice_balance``, section 5). The two registers of a
crossing share only 110 to 320 ps of the trunk, so the derate costs 31 to 58
ps on a crossing between a bank and the top, the most between the west
region and column 3.

5.2 Derivation
--------------

Each crossing was timed flat at SS in the sixth slice run (``slice_repair``,
246a119) with the bank of its ECO (``bank_eco``, 3738f7b), and its worst
setup path was split at the bank's edge (buses as built, section 6). The wire
across the edge counts to the side that drives it. A crossing's outside need
is its data time outside the bank, launching clock-to-output included, plus
the margins of the top. Its inside need is the data time inside the bank, the
setup time and the margins of the bank.

The bank is hardened once for all eight positions, so its inside needs vary
little from bank to bank, while the outside needs grow with the distance
from the west region. A registered budget is therefore the worst outside need
of its group plus half of what the period leaves. Where nothing is left, the
bank keeps its worst inside need and the top gets the rest, so that every
miss shows on the top's side, where the distance is.

A feedthrough has no register in the bank, and the bank's constraints see
only the sum of its input and output budgets, which leaves the crossing
840 ps less both budgets and the uncertainty. The time that one crossing may
take is found on every path through a feedthrough by giving each of its bank
crossings the same time. The path that allows the least sets it, and the
input and output budgets share the rest equally. A tapped output gets what
its tapped input, one tapped crossing and the uncertainty leave.

The worst needs of each port group are listed in the following table (ps).

==================  ==============================  =======  ==============================  =======  =======
Group               Worst outside                   Need     Worst inside                    Need     Left
==================  ==============================  =======  ==============================  =======  =======
Registered inputs   lookup lanes, bank 3            862.5    response credits, bank 4        253.1    -275.6
Ready inputs        own evict records, bank 5       297.1    own evict records, bank 5       433.4    109.5
Tapped inputs       configuration, bank 7           785.6    fill broadcast, bank 3          348.3    -293.9
Registered outputs  fill credits, bank 0            536.8    response links, bank 4          417.4    -114.2
==================  ==============================  =======  ==============================  =======  =======

The ready inputs (``om_ready``, ``oe_ready``) stand in a group of their own,
because they reach the bank's record registers through 300 to 370 ps of
logic, while the lanes, credits and reset reach theirs within 90 to 185 ps.

The time that one bank crossing may take on each feedthrough bus is listed
below against the longest crossing measured on that bus (ps).

===========================  =========  =========  ========
Bus                          Crossings  Allowed    Measured
===========================  =========  =========  ========
Miss chain (ready)           1          125.9      142.0
Response links               3          127.1      165.0
Fill credits                 3          139.4      161.0
Evict done                   3          144.0      115.7
Response credits             3          145.9      198.4
Header bus                   3          171.3      175.5
Evict chain                  1          204.1      240.8
Fill broadcast (tapped)      3          87.6       181.1
Configuration (tapped)       3          107.4      200.9
Payload lanes (tapped)       3          130.6      183.5
===========================  =========  =========  ========

The miss chain's ready returns from the final merge through bank 7 into the
station's grant logic, which takes most of the cycle, so a feedthrough
crossing may take 125 ps. The tapped crossings may take 85 ps, which the fill
broadcast sets with three crossings behind the east region's row register.

5.3 Budgets
-----------

The budgets are given in the following table, in ps from the mean clock
arrival at the bank's registers, beside those that the bank is signed off
with now. The generated document gives the same figures from the run that it
reads (buses as built, section 7).

===================  ============================================  =======  ========
Group                Ports                                         Now      Proposed
===================  ============================================  =======  ========
Registered inputs    ``lk0_*``, ``lk1_*``, ``rst``,                500      585
                     ``rc_w[1:0]``, ``ed_e[0]``
Ready inputs         ``om_ready``, ``oe_ready``                    350      350
Tapped inputs        ``pl_w``, ``cf_w``, ``fb_e_*``                430      490
Feedthrough inputs   ``hd_w``, ``mc_w_*``, ``mc_e_ready``,         345      345
                     ``ec_w_*``, ``ec_e_ready``, ``ed_e[3:1]``,
                     ``fc_w``, ``rl_e``, ``rc_w[7:2]``
Registered outputs   ``om_*``, ``oe_*``, ``rl_w[99:0]``,           500      420
                     ``fc_e[0]``
Tapped outputs       ``pl_e``, ``cf_e``, ``fb_w_*``                160      240
Feedthrough outputs  ``hd_e``, ``mc_e_*``, ``mc_w_ready``,         345      345
                     ``ec_e_*``, ``ec_w_ready``, ``ed_w``,
                     ``fc_e[3:1]``, ``rc_e``, ``rl_w[399:100]``
Scan ports (shift)   every port                                    30%      30%
===================  ============================================  =======  ========

The feedthrough budgets keep their values, which now leave 125 ps for a
crossing after the uncertainty.

The ready inputs and the tapped ports have had the budgets of the first
column since the tapped broadcasts gained their copies in channel 2 (design
review, LC-9). The ready inputs take the proposed 350 ps. A tapped bus now
reaches its last tap across one bank, so the tapped input is budgeted for
that second tap, at 430 ps, and the tapped output leaves one crossing of
225 ps after it and the uncertainty (160 ps). The first tap of a pair sees
its input about 150 ps after the clock, from a register at most one channel
away, so a crossing of 225 ps reaches the second tap by about 390 ps, within
its budget. Up to ``full_run4`` these budgets were 500, 500 and 190 ps. A
bank built on them missed by 59.3 ps on registers and 52.9 ps on outputs
at SS, against 65.4 and 95.6 ps before (runs record ``bank_budgets``).

The proposed budgets were tried on the routed bank of ``bank_closure``
(166ad24) in a timing-only sign-off run, with the constraints and the
sign-off configuration changed to the proposed column and nothing else.
The register paths then missed by -105.3 ps at SS (131 endpoints, was -59.3
ps and 330), the worst from ``bank_id[1]`` to ``lane0_valid`` at the
registered input budget of 585 ps, and the outputs by -92.3 ps, the worst
on the tapped fill broadcast (``fb_e_data[31]`` to ``fb_w_data[31]``) at
the tapped output budget of 240 ps. The bank as built does not fit the
proposed budgets, so they stay proposed and the bank is signed off with the
present ones. The bank's tapped crossings take 150 to 200 ps, and its
registered inputs up to about 360 ps, against the 85 and 255 ps that the
proposal leaves them. The slice's own pin budgets (request and
response ports 336 ps, header 378 ps, external-table channels 462 ps, AHB-Lite
45%) are the system's and stay as they are.

5.4 Crossings that miss
-----------------------

At the sixth run's routing most crossings cannot meet these budgets, even
with the skew at 30 ps. The crossings that miss are listed in the following
table, each with the worse of its two banks. The slack is the one that the
crossing would have with the skew at 30 ps and its measured derate, and the
excess is taken against the budget of its group (ps).

=============================  ====  =========  ==========  =======
Crossing                       Bank  Slack      Over        Side
=============================  ====  =========  ==========  =======
Lookup lanes, column 3         7     -257.0     276.5       top
Lookup lanes, column 2         2     -122.3     177.2       top
Configuration, column 3        7     -181.8     295.6       top
Payload lanes, column 3        7     -105.6     250.1       top
Fill broadcast, column 0       0     -210.4     231.4       top
Response links, column 3       7     -9.2       64.5        top
Fill credits, column 0         0     6.3        116.8       top
Miss chain ready, column 3     7     -16.1      17.0        bank
Feedthrough crossings          7     -          115.8       bank
Tapped crossings               4     -          115.9       bank
=============================  ====  =========  ==========  =======

The lookup lanes run 46% of their length on M2, with BUFx16f repeaters about
175 um apart, so each stage takes about 100 ps, and the lane reaches bank 3
806 ps after the distribution register's clock edge. The tapped buses cross
three banks in one cycle at 150 to 200 ps a crossing, against the 85 ps that
the budget leaves. The bank's feedthroughs take 115 to 200 ps on most buses,
and up to 241 ps on the evict chain of bank 7, against 125 ps.

The response path of the farthest banks misses as well. The response
register of bank 3 or 7 drives three bank crossings and the west region to
the crossbar's input register in one cycle, which with the skew at 30 ps
needs 845.8 ps from bank 3 and 849.2 ps from bank 7, so the path misses by
5.8 and 9.2 ps. Against the registered-output budget the outside part is
38.5 ps over from bank 3 and 64.5 ps from bank 7. The hit latency of 9
cycles against its bound of 10 (design specification, section 3.2) leaves
room for one register stage on this path.

6 Checks
========

The plan is checked by a global route of the slice with the banks as their
trial abstracts, which reports the usage of the central channel, the three
vertical channels, the end regions and each bank edge against its tracks.
No band may exceed 70% of its tracks. Flat timing with extracted parasitics
across both levels then confirms the budgets. Section 7 holds the measured
figures as they land.

``make bus-report`` reads the final database of each level and its netlist
and parasitics, and writes the document "Mykonos-FSC slice: buses as built".
It follows every bank port and bus pin through the top's repeaters to its
stations, reads the bank's pins and the cells behind them, times every bus
flat in both modes at SS and FF, and splits the worst setup path of every
crossing at the bank's edge to derive the budgets of section 5. It fails
when a database, netlist or parasitic file is missing, when the parasitics
do not read cleanly, and when a search finds no path where the design has
one. At the row ends the feedthroughs that the chaining ties to 0 or leaves
unread have none and are not searched.

7 Measured
==========

The bus plan was checked by global routes of the slice on the placed trial
bank's abstract (runs records ``slice_groute``, ``slice_regions`` and
``slice_bands``). The first route, with end regions of 20.77 um and no
fences, showed that the west region could not hold the top's cells, which
spread into the central channel and the first vertical channels. The second
route fenced every unit into its region and left two bands just over the
limit. The third widened the central channel to its limit of 12 um and the
east region to 13.03 um, and moved the bank chains' scan ports above the
vertical channels of their columns. The usage of each cut is listed in the
following table.

================================  ========  ========  ========  ==============
Cut                               First     Second    Third     Against 70%
================================  ========  ========  ========  ==============
Central channel, column 0         99.2%     45.5%     44.3%
Central channel, column 1         94.0%     68.6%     61.6%
Central channel, column 2         58.4%     70.4%     62.5%
Central channel, column 3         34.6%     35.9%     32.8%
Vertical channels, bank rows      51-76%    45-48%    47-49%
West region                       68-78%    49-51%    45-56%
East region, rows                 26-27%    43-44%    39%
East region, centre               30.2%     70.3%     61.7%
Feedthrough cuts, channel tracks  14-17%    12-15%    12-15%
Router overflow (gcell edges)     490,093   5,055     0
================================  ========  ========  ========  ==============

Every band is within the limit. The central channel carries the two lookup
lanes (264 wires) and keeps about 100 tracks at columns 1 and 2 for the
clock trunk. The third route's overflow is zero with 30 router iterations.
With 5 iterations 7,806 edges remained, all on top nets whose straight
route crosses a bank, which the later iterations move into the central
channel. The route over the banks on M7 against the top's grid was not
judged, and the figures rest on the trial abstract.

The bank was taken through global and detailed routing with its
feedthroughs (runs records ``bank_feedthrough`` and ``bank_backend``). With
the shifted links pinned within the band, a crossing in the logic band
takes about 123 ps on the M4 and M6 estimate and agrees within 10 ps at
global route, so the budget of 150 ps for one crossing holds there. Over the
SRAM wall M6 is the only free horizontal layer. The 575 wall feedthroughs
take every second M6 track and the logic of the pin channels needs the rest,
so the router moved 384 wall crossings off M6 into the channels. There they
missed by up to 170 ps at global route and 227 ps after extraction. The wall
needs its pin channels kept for SRAM logic, or fewer feedthroughs over it
(the band has 256 free slots). Items DR-6, DR-11 and DR-12 stay open until
a routed bank and slice are timed flat across both levels.

The slice was then routed on the routed bank's abstract, with vertical
channels of 10.53 um and a west region of 31.10 um (runs records
``slice_mouth`` and ``slice_signoff``). The guides of the fourth run's
placement route and the routed wires of the fifth run's final database
(``make cuts-slice``) are counted against the free tracks of each cut. The
use of each band is listed in the following table.

=================================  =================  =================
Band                               Placement route    Routed wires
=================================  =================  =================
Central channel, columns 0 to 3    15.5-35.0%         16.0-36.7%
Vertical channels, bank rows       52.1-60.1%         52.9-58.8%
Vertical channels, centre          1.2-2.5%           4.4-6.9%
Feedthrough cuts                   13.5-16.5%         14.3-17.3%
West region                        37.5-54.5%         41.8-65.6%
West edge                          14.1-14.9%         23.8-24.7%
East region                        38.9-54.3%         41.5-58.9%
=================================  =================  =================

Every band stays within 70% on the routed wires, so DR-6 and DR-11 hold for
the tracks. The worst band is the west region across the south row (65.6%,
with M3 at 599 of 864 tracks).

The port budgets were checked by flat timing across both levels
(``make flat-timing``: the final netlist and SPEF of each level,
``read_spef -path`` for each bank copy). The worst paths into and out of the
banks are listed below by mode and corner, for the fourth slice run with the
bank of c90280b and for the sixth run (``slice_repair``) with the bank after
its ECO.

==================  =====================  =====================  =====================  =====================
Mode and corner     Into banks, fourth     Out of banks, fourth   Into banks, sixth      Out of banks, sixth
==================  =====================  =====================  =====================  =====================
func, SS            -317.0 ps setup        -79.4 ps setup         -197.5 ps setup,       -122.9 ps setup
                                                                  -41.2 ps hold          (banks 3, 7)
func, FF            -42.8 ps setup,        met                    -48.2 ps hold          met
                    -9.1 ps hold                                  (banks 1, 3, 7)
shift, SS           met                    met                    -41.2 ps hold          met
shift, FF           -9.1 ps hold           met                    -48.2 ps hold          met
==================  =====================  =====================  =====================  =====================

In the sixth run every column but column 1 misses setup into the banks at
SS (bank 0 by 197.5 ps), and the outputs of banks 3 and 7 miss by up to 123
ps on their way to the top. The tree reaches banks 3 and 7 up to 240 ps
after the top's port registers, which costs their outputs setup and their
inputs hold. Split at the banks' edges, the same paths show that the skew is
only part of it. With the skew at 30 ps the lanes to columns 2 and 3, the
tapped buses to the far column and the response links of column 3 still
miss (section 5.4). DR-12 therefore stays open.

Each bus was then timed on its own, flat across both levels, in both modes
at SS and FF (``make bus-report`` on the sixth run, buses as built, section
5). The worst setup slack at SS and hold slack at FF in the functional mode,
and the worst hold slack in shift mode, are listed below (ps). Setup in shift
mode is met on every bus by at least 6,076 ps.

===========================  ============  ===========  ============
Bus                          Setup, func   Hold, func   Hold, shift
===========================  ============  ===========  ============
Lookup lanes                 -129.4        35.0         35.0
Payload lanes                33.2          73.7         73.7
Configuration and time base  -42.1         44.3         44.3
Header bus                   -23.3         3.9          4.5
Miss chain                   6.9           56.9         74.9
Evict chain                  30.5          51.5         40.5
Own miss records             174.7         10.5         10.5
Own evict records            217.9         -25.7        -25.7
Fill broadcast               -197.5        -48.2        -48.2
Response links               -122.9        14.0         14.0
Response credits             171.2         65.6         65.6
Evict done                   156.2         -19.9        -19.9
Fill credits                 18.5          150.3        150.3
Bank reset                   337.6         -8.7         -8.7
Request and response ports   -209.7        10.5         11.0
AHB-Lite                     787.5         10.3         10.3
Scan links                   7.3           4.9          -183.9
===========================  ============  ===========  ============

Six buses miss setup at SS. The request ports miss by 209.7 ps from
``req0_key`` through the hash to the head register's target, within the
west region. The hold misses at FF all end in banks 3 and 7 (the fill
broadcast also at SS), whose registers the tree clocks late. In shift mode
the path from the last flop of bank 3's chain to ``scan_out[3]`` misses hold
by 183.9 ps at SS. The figures rest on the typical-only SRAM views derated by
10%, so they are estimates.

The release run (``release_run``, 65dd3ce) was routed with the same
channels and the bank of d0bb7fd, whose feedthrough pins had moved into the
band. Its routed wires (``make cuts-slice``) use the bands as listed in the
following table, and every band stays within 70%.

=================================  =================
Band                               Routed wires
=================================  =================
Central channel, columns 0 to 3    15.0-27.4%
Vertical channels, bank rows       22.0-24.5%
Vertical channels, centre          3.9-7.2%
Feedthrough cuts                   14.9-16.8%
West region                        41.2-66.5%
West edge                          20.9-21.0%
East region                        14.5-57.3%
=================================  =================

Flat timing of the release run puts the port registers of every bank within
18.1 ps of the top's registers at the other end in functional mode, so the
skew that the budgets assume holds. The worst paths into and out of the
banks are listed below (ps).

==================  ========================  ========================  ========================  ========================
Mode and corner     Into banks, setup         Into banks, hold          Out of banks, setup       Out of banks, hold
==================  ========================  ========================  ========================  ========================
func, SS            -245.6 (banks 3 and 7)    34.2                      -18.6 (bank 0)            79.0
func, FF            -21.1 (banks 3 and 7)     22.7                      226.9                     31.9
shift, SS           8,914.4                   34.2                      8,928.9                   84.4
shift, FF           9,138.9                   22.7                      9,344.4                   31.9
==================  ========================  ========================  ========================  ========================

With the clock in place the hold misses of the sixth run are gone. Setup
still misses into banks 3 and 7 (-245.6 ps, worst on the lookup lanes),
banks 2 and 6 (-115.6 ps), bank 0 (-73.5 ps) and bank 4 (-0.9 ps), which
are the crossings that section 5.4 finds over their budgets with the skew
at 30 ps.

Timed bus by bus (``make bus-report`` on the release run, buses as built,
section 5), the buses that miss in the functional mode are listed below
with their worst slack at SS (ps). Every other bus meets setup and hold in
both modes at SS and FF, and every bus meets setup in shift.

===========================  ============  ===========================================
Bus                          Setup, func   Other misses
===========================  ============  ===========================================
Lookup lanes                 -245.6        setup -21.1 at FF
Configuration and time base  -126.7
Request and response ports   -106.3        hold -82.4 at SS and -70.5 at FF, in both
                                           modes
Miss chain                   -80.3
Fill broadcast               -73.5
Payload lanes                -56.4
Fill credits                 -18.6
Response credits             -11.7
Scan links                   met           hold -97.8 in shift at SS, -99.4 at FF
===========================  ============  ===========================================

The hold misses of the request ports end at the ingress input registers
(``req0_key[41]`` to ``u_ingress0/input_entry[91]``), which take the clock
later than the reference pin of the input delays. The scan links miss hold
from the last flop of a chain to its ``scan_out`` pin in shift mode.
In shift mode the check fails every bank on its clock table, because the
top's scan neighbours of the bank chains take the clock 78 to 92 ps before
the banks at FF. Setup and hold pass there. DR-12 stays open.
