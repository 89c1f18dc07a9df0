==========================================================
Run spine-01: lane order and the window spine
==========================================================

1 What was run
==============

Run spine-01 built commit 5d76ac9, whose frame schedule deals the
equalizer taps to the lanes in the order 0, 1, 4, 5, 2, 3, from
synthesis to the end of global routing (``make grt NUM_CORES=4``). Run
spine-01-base built commit 545c453, the release 1.1 RTL with the taps
dealt in index order, in the same way in a build folder of its own.
Both synthesized with the project's script, its thread count lowered
from 8 to 4. Each layout was also built at 1, 2 and 3 threads, and the
global placement of each design was the same database at every one of
these counts (the checksum of ``3_3_place_gp``), so below 8 threads the
thread count does not change the figures here. Route-18 ran at 8
threads. Spine-01-base ends at its 214 tracks as well.

2 Cause and change
==================

The window spine places each window flop at the mean x of the lanes
that read it. With the taps dealt in index order at six lanes, stream 1
of the cancelled window was read by lanes 1 and 2 (x 795 and 1,227 um,
both in the south row) and stream 2 by lanes 2, 3 and 4 (x 1,227, 1,619
and 814 um). Each bit of a stream is a shift chain that steps two
positions a frame, so the chains of these two streams ran from one
lane's spine columns to the next across the middle of the spine, which
run route-09 named as the cause of the spine's overflow.

Pair 2 hangs under tap memory 2 with lane 4 over lane 1 and lane 5 over
lane 2. Dealt to lanes 0, 1, 4, 5, 2, 3, stream 1 is read by lanes 1
and 4 (x 795 and 814 um) and stream 2 by lanes 5 and 2 (x 1,207 and
1,227 um), and streams 0 and 3 stay within pairs 0 and 1. The schedule
itself is unchanged: only the operand candidates, the selects and the
tap-window locations of the generated package differ.

The orders were compared by the x span of the lanes that read each
window flop, summed over the flops. The lane centres are those that the
slice script derives from the tap memory positions of the floorplan
(lanes 0 to 5 at 402.5, 794.8, 1,226.7, 1,618.9, 814.4 and 1,206.6 um).
The readers come from the candidate table, with the slice script's rule
for positions that no lane reads. The net span also takes in the slot
of the flop and of the flop that it feeds in its chain, each at the mean
x of its own readers. The figures were computed by a script in the
build folder that is not part of the project, and the sums at six lanes
are given in the table below.

===============================  ===========  ===========  ===========  ===========
sum over window flops (um)       reader span  reader span  net span     net span
                                 index order  new order    index order  new order
===============================  ===========  ===========  ===========  ===========
cancelled window, 1,088 flops    38,611       13,187       93,390       32,966
raw window, 640 flops            57,439       57,439       121,314      121,314
regeneration window, 126 flops   114,827      114,827      114,827      114,827
all windows                      210,877      185,452      329,531      269,107
===============================  ===========  ===========  ===========  ===========

Of the 720 orders at six lanes, eight give the lowest sums, and 0, 1, 4,
5, 2, 3 is one of them. At five lanes the orders 0, 1, 2, 3, 4 and 0, 1,
4, 2, 3 tie on the cancelled window (19,462 um of reader span, 48,656
um of net span), and the second is taken so that five and six lanes
deal the pairs alike. Seven lanes need a fourth tap memory, which the
floorplan does not place, so that order follows six lanes' and has no
figure. The raw window and the regeneration window are not touched by
the equalizer order.

3 Global route
==============

The overflow is the layout tool's count in tracks over the adjusted
capacity. Its congestion report was divided by the centre of each gcell
edge: the spine is the band that the slice script reports (y 299.2 to
527.3 um, x 206.4 to 1,815.0 um), the band under the cancelled buffers
lies between tap memory 2 and the buffers (y 815.2 to 874.8 um), and
the channel's north end is the channel between the buffer columns above
y 1,100 um. The figures of both runs are given in the table below.

=====================================  ================  ================
figure                                 spine-01-base     spine-01
=====================================  ================  ================
commit                                 545c453           5d76ac9
cells at synthesis (synthesis count)   51,178            51,121
overflow after the first route         183               43
overflow at the end of the stage       214               43
spine, tracks (worst gcell edge)       169 (3)           29 (1)
band under the cancelled buffers       27 (3)            11 (2)
channel's north end                    3 (1)             0
elsewhere                              15 (2)            3 (1)
spine, horizontal and vertical         100, 69           16, 13
wire length, global route              5,492,704 um      5,371,949 um
routed nets                            70,535            68,391
repair buffers, placement              1,659             1,580
repair buffers, after the tree         3,217             2,971
hold buffers, after the tree           1,445             1,371
window flops from the mean x of        342 um            316 um
their lanes, at most
=====================================  ================  ================

The lines of the two runs' global routing logs::

  spine-01-base  [INFO GRT-9010] 207 gcell edges exceed the adjusted capacity by 214 tracks; all have free tracks.
                 Total          1564860        571956           36.55%             3 /  3 / 214
  spine-01       [INFO GRT-9010] 43 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
                 Total          1564860        559171           35.73%             2 /  2 / 43

Of the 15 tracks counted elsewhere in spine-01-base, nine lie just
under the spine at x 889 um and five just above it, and the three of
spine-01 lie under it at x 853 um. The placed slice check passed on
spine-01 (3,064 slots, none beyond 2 rows).

4 Open
======

The target of no overflow is not met: 43 tracks are left, 29 of them in
the spine, each gcell edge there at most one track over. The stream 3
taps of the neighbor filter still go to every lane, so the raw window's
stream 3 feeds lanes of different pairs. Dealing them in the same lane
order gave 98,863 um of net span in the raw window instead of 121,314 um
in the same estimate, and was neither built nor routed. Synthesis
estimated the clock of the new netlist to be missed by 0.32 ns, against
0.08 ns for the old one, on a path into the lane reduction; timing after
layout was not compared. Detailed routing, the ECO and sign-off were not
run on this layout.
