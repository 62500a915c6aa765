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
is a pair of bank pins joined by a wire inside the bank, west edge to east
edge, with no cell. The top places the repeaters of every feedthrough bus in
the vertical channels, so a feedthrough wire runs unbuffered across one bank
only.

The buses are listed in the following table. Wires are counted per bank
edge. A shift bus is a feedthrough whose width changes by one link or bit
per bank, so that all eight banks can be identical (section 3).

========================  =====  ======  ================  ============  ======================================
Bus                       Wires  Dir     Route             Layers        Registers
========================  =====  ======  ================  ============  ======================================
Lookup lanes (2 ports)    264    W to E  central channel   M4, M6        distribution register (west), bank
                                                                         input register
Payload lanes             100    W to E  row feedthrough   M6, M4        the same, tapped by every bank
Configuration and time    33     W to E  row feedthrough   M6, M4        core registers, bank input register
Header bus                257    W to E  row feedthrough   M6            station 1 (channel east of column 0),
                                                                         station 2 (east region)
Miss chain                128    W to E  row feedthrough   M6, M4        merge station west of every bank
Evict chain               190    W to E  row feedthrough   M6, M4        merge station west of every bank
Own miss record           128    W       west edge         M4            bank output register, station
Own evict record          190    W       west edge         M4            bank output register, station
Fill broadcast            72     E to W  row feedthrough   M6, M4        fill row register (east), bank fill
                                                                         buffer
Response links (shift)    400    E to W  row feedthrough   M6, M4        bank response register, crossbar
                                                                         input register (west)
Response credits (shift)  8      W to E  row feedthrough   M4            crossbar, bank credit counter
Evict done (shift)        4      E to W  row feedthrough   M4            evict port (east), bank
Fill credits (shift)      4      W to E  row feedthrough   M4            bank, fill distribution (east)
========================  =====  ======  ================  ============  ======================================

Row 0 carries the valid bit and header bits 255 to 0, and row 1 carries bits
511 to 256 and leaves one feedthrough bit unused. The chains are joined in the
east region, where the final merges drive the miss and evict ports.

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

4 Track supply and demand
=========================

4.1 Supply
----------

Supply is counted per cut with the bank's grid as built by the flow: M1 and M2
rails, M5 straps of 0.12 um and M6 straps of 0.288 um in pairs at a 5.4 um
pitch. A strap pair and its spacing take 12 of the 84 M6 tracks of each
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

The bank's port budgets follow from the registers at each end of a bus and
the distance between them. A repeated wire on M4 or M6 is taken at about 0.45
ps per um. The worst case is the farthest bank, column 3, about 610 um from
the west region.

===========================  ============  ====================================
Port group                   Budget (ps)   Derivation
===========================  ============  ====================================
Registered inputs            500           top register clock-to-output 50,
                                           610 um at 0.45 ps per um (275),
                                           fanout to eight banks and margin
                                           175. The bank keeps 340 ps to its
                                           input register
Registered outputs           500           the response register of column 3
                                           drives three bank crossings (450)
                                           and the west region (50) to the
                                           crossbar input register
Pure feedthroughs, in        345           the other banks and channels of the
Pure feedthroughs, out       345           row take 690 ps, so one bank
                                           crossing of 163 um gets 150 ps
Tapped feedthrough outputs   190           the input has the registered budget
                                           of 500 and the crossing 150, so the
                                           output keeps 840 - 500 - 150
Scan ports (shift)           30%           of the 10 ns shift period
===========================  ============  ====================================

The budgets are the variables at the head of the bank's constraints, and the
same figures stand in the bank's sign-off configuration.

6 Checks
========

The plan is checked by a global route of the slice with the banks as their
trial abstracts, which reports the usage of the central channel, the three
vertical channels, the end regions and each bank edge against its tracks.
No band may exceed 70% of its tracks. Flat timing with extracted parasitics
across both levels then confirms the budgets. Section 7 holds the measured
figures as they land.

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

In the sixth run every column but column 1 misses the registered-input
budget at SS (bank 0 by 197.5 ps), and the outputs of banks 3 and 7 miss by
up to 123 ps on their way to the top. The tree now reaches banks 3 and 7
about 240 ps after the top's port registers, which costs their outputs
setup and their inputs hold. DR-12 therefore stays open. The budgets of
section 5 need either a repeater stage on the lanes or clock arrivals at the
far banks that match the port registers. The figures rest on the
typical-only SRAM views derated by 10%, so they are estimates.
