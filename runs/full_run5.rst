.. ============================================================================
.. full_run5.rst
.. Run record
.. ============================================================================

Sixth full run: tapped broadcast copies, stopped in detailed routing
====================================================================

1 Run
=====

``make signoff`` was run at a383b8a (8 threads on 8 cores) in the clone of
the ``slice_copies`` trial, whose slice stages up to global route had been
built from the same inputs. The bank is ``full_run3``'s. Its databases were
copied into the clone, and their dates were set in their own order ahead
of the clone's sources, because no input of a bank stage differs between
149e90a and a383b8a in content that the bank reads. The change to the
slice's region patterns (channel 2) and to the areas file (the channels
left out) leaves the bank's outline, which reads only the end regions'
areas, as it was. The bank's sign-off, four-state run and scan shift
simulation ran again and passed as in ``full_run4``.

2 Detailed route
================

The router's violation count after each pass is listed in the following
table beside ``full_run3``'s, whose placement had no copies and whose global
route assigned layers without regard to resistance.

=====  ==================  ===============  ===========================
Pass   ``full_run5``       ``full_run3``    Layer assignment alone
=====  ==================  ===============  ===========================
0      46,993              32,948           29,955
1      14,800              8,625            8,890
2      12,196              7,669            n/a
3      6,329               414              n/a
4      5,361               103              n/a
5      5,174               47               n/a
6      4,927               42               n/a
7      4,762               42               n/a
8      4,649               5                n/a
9      4,285               5                n/a
10     4,046               5                n/a
11     3,810               3                n/a
=====  ==================  ===============  ===========================

The passes took 42, 26 and 15 min, then 9 to 16 min each, against about 20,
11 and 6 min in ``full_run3``, and far fewer threads were busy from the
fourth pass on, so the violations stand in a few places. The last column is
a detailed route of ``full_run3``'s global route with layer assignment by
resistance alone (``slice_copies``, section 3), run beside it on 7 cores
and stopped after two passes, which ended within 10% of ``full_run3``'s. The
extra
violations therefore come with the copies, whose 310 flops and their input
and output wires stand in the 10.53 um of channel 2 between the central
channel and the pins of columns 1 and 2. Their cells are not dense there:
on the global route's database channel 2 holds 29 to 45% cell area between
y = 120 and 246 um, against 42% in channel 3 beside the central channel, so
the wires, not the cells, are the likelier cause. The router's report,
which would place the violations, is written only at the end of the stage,
so this was not confirmed.

The global route that the detailed route started from had ended with 4,017
gcell edges of overflow, beside and in channel 2, which was missed at the
time. The copies' wires climbed about 45 um of channel 2 to their pins
beside the evict station's. The ``slice_foot`` record gives the cause and
the new pin plan.

The run was stopped during the detailed route's thirteenth pass, so it
gave no sign-off figure for the slice.
