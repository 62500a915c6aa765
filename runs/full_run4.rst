.. ============================================================================
.. full_run4.rst
.. Run record
.. ============================================================================

Fifth full run, resumed: slice ECO in the chain
===============================================

1 Run
=====

``make signoff`` ran again in full_run3's clone, fast-forwarded from
b14cf82 to a12c641 (slice ECO in the chain, scan enable wires cleared
before every route that keeps wires). make rebuilt the slice from its
route repair stage on, since that stage's script and the route retry
script changed, and ran every sign-off run and own check again. While the
slice's ECO route ran, the clone was fast-forwarded to 1816b43, whose
flat timing check passes the clock through the clock gates in shift mode
(shift_gate_clock); no flow stage reads that script. Every database of the
bank and every slice stage up to the detailed route are full_run3's, so
this run is not one from a clean checkout. It ran at 8 threads a stage on
15 cores, in 4 h 20 min from 18:46 to 21:06.

2 Stage times
=============

The stage times are listed in the following table (minutes, wall clock,
from the start lines that the stages print).

================================================  =======
Slice stage                                       Minutes
================================================  =======
Route repair (beside the bank's sign-off run)     49.2
Extraction for the ECO                            0.6
ECO                                               3.7
ECO route                                         47.1
Fill, final stage, GDS                            2.5
Sign-off run                                      37.0
Scan shift simulation                             9.8
Flat timing, four sessions, two at once           11.7
================================================  =======

The bank's sign-off run took 26.5 min, as it shared the cores with the
route repair.

3 Bank
======

The bank's sign-off repeats full_run3 exactly (SIGNOFF OPEN, 25 checks
passed, register setup -65.4 ps, output setup -95.6 ps, 184 slew misses at
SS, hold met), as its databases are the same. Its scan shift simulation
and the four-state run pass.

4 Slice
=======

The slice ends SIGNOFF OPEN with 23 checks passed (full_run3: SIGNOFF FAIL,
20 passed, on stale pending rows). Open are setup, slew and the unbuffered
``scan_out[8]``, IR drop, 1 router violation and the bank's level::

  fail setup/func/SS: -0.2476 ns (at least 0), u_fill_distribution/u_row0_data/q[70]$_DFF_P_/QN to u_bank0/fb_e_data[70]; 785 of 33262 endpoints miss, by 61.35 ns in all
  fail setup/func/TT: -0.10471 ns (at least 0), g_config[1].u_config_row/q[21]$_DFF_P_/QN to u_bank7/cf_w[21]; 71 of 33262 endpoints miss
  fail setup/func/FF: -0.019948 ns (at least 0), g_config[1].u_config_row/q[21]$_DFF_P_/QN to u_bank7/cf_w[21]; 2 of 33262 endpoints miss
  fail slew/func/SS: 140 pins over; worst wire3837/A 0.5227 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[8]
  fail drop/VDD: 4.2607 % (at most 2.25), 29.8 mV at wire3949 (203.85, 176.85)
  fail drop/VSS: 3.8999 % (at most 2.25), 27.3 mV at rebuffer9085 (204.174, 176.58)
  fail rules/Metal_Spacing/M4: 1 in build/signoff_runs/slice/routing/violations.txt: inst:u_bank7 and oe_data[140] at 554.658 137.748 um

Hold passes in both modes at every corner (+1.1 ps at FF in func, on the
request input ``req0_key[53]`` into ``u_ingress0/input_entry[180]``), so
the hold part of the slack pending row is removed and the row names setup
only. DRC, LVS, port skew, clocks, the bench and the mutant run pass (29 of 30
and 20 of 20, survivor 12 as before; the bank's 29 of 30 and 19 of 20). Port
skew passes with 0.7 ps to spare at SS (41.3 ps against 42; 31.9 ps in
full_run3), at ``u_header_station2/q[234]``, whose clock now reads 584.2
ps against 594.8 ps; the ECO added no clock buffer, and why that leaf came
earlier was not read. The figures against full_run3 are in the record
slice_eco_chain (section 5).

5 Flat timing
=============

Flat timing fails in func on setup and passes in shift at SS and FF. The
results are compared in the following table.

=================================  ==================================  ===================================
Flat timing                        full_run3                           This run
=================================  ==================================  ===================================
func SS, setup into bank 0         -293.2 ps                           -279.9 ps
func SS, setup into banks 3 and 7  -276.3 ps                           -269.1 and -268.2 ps
func SS, setup into banks 2 and 6  about -95 ps                        -197.7 and -197.5 ps
func SS, setup into banks 1 and 4  about -95 and -161.0 ps             -81.5 and -149.8 ps
func SS, setup out of banks        -21.9 ps (bank 3)                   -8.2 ps (bank 3)
func SS, setup misses (groups)     9                                   8
func FF, setup into banks          -62.4 ps (bank 7), 3 groups         -54.9 ps (bank 7), 2 groups
hold between the levels            met                                 met
func clock table                   within 22.3 ps                      within 26.5 ps
shift clock table                  74 to 150 ps apart                  within 26.5 ps
shift, whole check                 fails on its clock table            passes at SS and FF
=================================  ==================================  ===================================

The shift results change with the check (shift_gate_clock), not with the
design. Why the paths into banks 2 and 6 lost about 100 ps was not read.

6 Own checks
============

The four-state run, the scan shift simulations (bank and all ten slice
chains) and the cell-mix check pass. Flat timing fails in func, as above.
