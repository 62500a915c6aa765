.. ============================================================================
.. slice_leaf.rst
.. Run record
.. ============================================================================

Slice registers moved to a near clock leaf
==========================================

1 Cause
=======

The full run (1f22af6) failed the slice's port skew at SS, at 46.7 ps
against at most 42 ps, on eight registers of header station 2
(``q[228]`` to ``q[243]``). The clock path of ``q[234]``, read on that
run's routed slice with sign-off's SS parasitics, ends as follows::

  648.5  ^ clkbuf_6_38__f_clk_east_regs/Y (BUFx12f_ASAP7_75t_SL)
  683.1  ^ wire5275/Y (BUFx4f_ASAP7_75t_L)
  710.8  ^ wire5274/Y (BUFx6f_ASAP7_75t_SL)
  724.3  ^ u_header_station2/q[234]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf buffer stood at (718.7, 214.9) um and its eight registers at
about (720, 330) um, 115 um away, already in the database written right
after the tree builder. The builder's trees, that of the east region
(13.5 um wide and 366 um tall) among them, left 1,054 register clock pins
of the slice more than 20 um from their driver, and the clock-net repair
buffered the longest of those wires. The registers of the other leaves of header station
2 stood within 10 ps of the mean.

2 Fix
=====

After the tree builder, every register more than 20 um from its clock
driver is moved to the nearest leaf buffer within 20 um of it, among the
leaves of the same tree (the same region's register tree, or the same
clock gate's tree) in its region. Tree buffers left without loads are
removed. Clock gates keep the branch that the builder balanced them on.

Three other forms were tried first on the same placement. Moving each leaf
buffer to the middle of its loads made the wires above it long instead
(fill distribution +82.1 ps). The builder's sink clustering (50 um, 20
sinks) added about 50 ps of insertion delay and read -333.2 ps of setup. A
first form of the reattachment that also moved clock gates put the miss
port's gated registers 77 ps late, and it matched trees by their root port
alone, which joined eight ``clk`` registers of the time base's synchronizer
to the ``hclk`` tree. That form was discarded, and the committed form
matches leaves by tree name.

3 Results
=========

The trial ran the clock-tree stage alone on the full run's slice placement
and bank views, at 4 threads (the full run used 8). The port registers'
clock arrivals were read at SS on placement parasitics after the stage
(2,044 registers on functional port paths), and are listed in the following
table as the spread about their mean.

==========================  ==============  ==============
Figure                      Full run        Reattached
==========================  ==============  ==============
Latest register (ps)        +59.6           +16.7
Earliest register (ps)      -20.6           -18.8
Header station 2 (ps)       -3.6 to +59.6   -3.7 to +9.7
Fill distribution (ps)      -12.4 to +49.3  -12.6 to -1.0
Setup at SS, flow (ps)      -254.0          -244.7
TNS at SS, flow (ps)        -42,295         -40,358
Hold, flow (ps)             -79.4           -79.3
==========================  ==============  ==============

The stage moved 330 of 1,054 far register clock pins and removed 22 tree
buffers. The change is judged at the clock-tree stage only. Its routed
port skew comes from the next full run, whose slice stages use it.
