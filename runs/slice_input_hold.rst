.. ============================================================================
.. slice_input_hold.rst
.. Run record
.. ============================================================================

Hold at the slice's input registers
===================================

1 Cause
=======

The release run missed hold by -103.5 ps at SS and -81.4 ps at FF at 41 to
53 request input registers (``req0_key[41]`` to
``u_ingress0/input_entry[91]``). The flow's own report after the clock tree
already read -97.2 ps there, and its hold repair inserted 4 buffers against
1,431 misses.

The input delays count from the register nearest the mean clock arrival,
with a minimum of 0 ps, as the specification's port table asks. Neither
the reference pin's early arrival nor the register's late arrival shares a
common clock path in the report, so the 5% derates count in full on about
700 ps of latency at SS (about 500 ps at FF)::

  449.38  449.38   clock network delay (propagated)     reference, early, FF
  529.83  529.83   clock network delay (propagated)     register, late, FF
  -76.72   slack (VIOLATED)

Most request inputs drive one register and the key hash from the same
input buffer. The hash path to ``head_target`` bounds that buffer's setup
slack (-22.0 ps after the tree), so the hold repair could not delay the
buffer's net, and it does not split the register loads from the rest.

2 Trials
========

Each trial ran the clock-tree stage of the slice on the placement with
spread request pins (``slice_ports``, build/sx1), at 8 threads, and read
the stage's own report. None is in the flow.

=====  ==============================================  ==========  ===========
Trial  Change                                          Hold (ps)   Setup (ps)
=====  ==============================================  ==========  ===========
base   stage as committed                              -79.1       -122.2
1      register loads split onto a buffer of their     -36.5       -210.4
       own, then the stock hold repair with HB cells
2      as 1, with BUFx2 chains on the split nets       -37.1       -291.4
       sized by the FF slack, then the stock repair
3      BUFx2 chain at every input register's D pin     +7.6        -350.6
       by FF slack, placed at the register
4      as 3, chain buffers spread on the line from     +7.6        -502.1
       the driver to the register
=====  ==============================================  ==========  ===========

Trial 1 left the hash registers short, and the stock repair then put an
HB4xp67 on the port net itself, ahead of both the input buffer and the
hash. HB cells take 3.8 times as long at SS as at FF (131.7 against 34.0
ps), so a fix of 80 ps at FF costs about 300 ps at SS. Trials 3 and 4 met
hold, but the west edge is full of pins, input buffers and registers, and
legalization moved chain buffers up to 12 um away, so single stages drove
10 fF and took 88 ps at SS. In trial 4 the header registers of station 1
drew their chains from the origin of bank 0, whose feedthrough drives them
(-502.1 ps). A fifth trial, split nets with the port and input-buffer nets
set dont-touch and the stock repair, ended at -45.5 ps of hold and
-163.9 ps of setup, the HB cells again landing behind the hash.

3 Window
========

A timing-only read of the base stage's database, in a scratch session that
was not kept, lists 375 input endpoints under 10 ps of hold at FF. 328 of
them have a setup slack above 2.3 times what they miss, which a BUFx2 chain
(28 ps a stage at SS, 12 ps at FF, unloaded) fits. The other 47 are the hash
and target registers of both ingress units and registers of the fill and
evict ports, whose setup already misses (-109 to -114 ps at
``input_entry[170]`` to ``[177]`` of ingress 0), so no delay on their data
path can serve both.

4 Status
========

The hold at the request inputs stays open (signoff/pending). A flow fix
needs chain buffers placed where rows have room, or a shallower clock tree,
since the derates act on the whole non-common latency. The hash registers
first need their own setup.
