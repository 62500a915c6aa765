.. ============================================================================
.. shift_gate_clock.rst
.. Run record
.. ============================================================================

Gated registers in shift mode
=============================

1 Cause
=======

Flat timing's clock table misses at every bank in shift mode in full_run3
(the banks 123 to 150 ps after the top at SS), while it passes in func
mode (22.3 ps at most). In the same shift report, the top registers that
capture from the banks have a mean clock latency of about 205 ps, against
about 640 ps in func mode.

2 Probe
=======

The slice constraints give shift mode one generated clock, ``gate_clk``,
on every clock gate output, with the ``clk`` port as its source, since the
timer passes no rising edge through a clock gate whose SE pin is held at
1. full_run3's routed slice was timed at SS in both modes with the route's
own extraction (1 thread), at a clock gate of the first evict station and
one register behind it, as listed in the following table.

========================================================  =====  =====
Pin (clock arrival at SS, ps)                             func   shift
========================================================  =====  =====
``g_station[0].u_evict_station/u_clock_gate/u_icg/CLK``   519.2  519.2
``g_station[0].u_evict_station/u_clock_gate/u_icg/GCLK``  552.6  0.0
``g_station[0].u_evict_station/out_data[0]`` clock pin    648.9  96.3
``u_fill_distribution/u_row0_data/q[0]`` clock pin        657.4  657.4
========================================================  =====  =====

The generated clock starts at 0 ps at the gate's output in the flow's
timer, so every register behind a clock gate is timed about 550 ps early
against the registers without one. Sign-off's timer does not share this:
in full_run3's slice sign-off in shift mode the same register's clock
latency is 607.9 ps, as in func mode, and its hold paths show ``gate_clk``
traced from the ``clk`` port through the tree and the gate. The flat
timing check runs the same timer as the flow, so its shift results read
the top's gated registers early: the top registers that capture from the
banks at a mean of about 205 ps, the clock table 123 to 150 ps apart, and
the whole slice's worst hold at -594.6 ps.

3 Fix tried on the timer
========================

``test_mode`` drives only the clock gates' SE pins. A copy of the slice
constraints without the case on ``test_mode`` in shift mode and without
``gate_clk`` was read on the same database: in shift mode the clock then
passes the gates as in func mode, and the four pins read 519.2, 552.6,
648.9 and 657.4 ps, the func figures. The gates' enable checks are then
timed in shift mode too, at the shift period.

4 Flat timing with the clock through the gates
===============================================

The flat check now drops ``gate_clk`` and the case on ``test_mode`` in
shift mode. Run on full_run3's databases (shift at SS, 2 threads), it
passes: the clock table reads as in func mode (-22.3 to +7.2 ps), hold
between the levels is met (51.3 ps at worst, into bank 7), and the whole
slice's worst hold is +17.8 ps.

5 The bank
==========

The bank's constraints set ``test_mode`` to 1 in shift mode and define no
generated clock. The bank's final database (full_run3) was timed by the
flow's timer in both modes without parasitics (1 thread): in func mode
every one of the 7,634 register clock pins has an arrival, and in shift
mode 5,672 of them have none. Without the case on ``test_mode``, all
7,634 have one. Sign-off's shift run of the same bank clocks them (the
register behind the first evict gate at 225.1 ps at SS). The flow's own
shift-mode step at the bank, the scan hold repair, therefore sees only
the registers without a clock gate.

6 Result
========

The flat check's change is in the chain. The constraints themselves are
not changed: each level's constraints are an input of its stages from
placement on, so a change needs both levels to run again from there, which
did not fit in this session beside the run of slice_eco_chain. The flow's
shift-mode steps stand with this weakness until then.
