==========================================================
Run spine-02: neighbor taps in the lane order
==========================================================

1 What was run
==============

Run spine-02 built commit 07dd187 with a frame schedule that deals the
neighbor taps of each stream to the lanes in the lane order of the
equalizer taps (a trial, not kept), from synthesis to the end of global
routing (``make grt NUM_CORES=4``). Run spine-02-base built commit 07dd187, the same design
with the neighbor taps in index order, in the same way in a build folder
of its own. Both synthesized with the project's script, its thread count
lowered from 8 to 4 as in run spine-01.

On the trial the schedule check, the model tests (77 passed), the
unit tests and the update loop check passed. The core runs of the unit
tests at five, six and seven lanes gave results equal to the model's,
and the update loop check measured at most 9, 10 and 11 cycles at five
to seven lanes (8, 9 and 10 by the frame sequencer's counter), against
the limit of 14. Sign-off passed its lock, design and bench checks (54
cycles a chip pair) and its coverage and mutant checks. It notes two
surviving mutants, the regeneration window never reset and the reset
term of lane 3's clock gate enable stuck at 1. They stay open, and this
change adds no test for them.

2 Cause and change
==================

Every lane takes a share of stream 3 of the neighbor taps at six lanes.
Dealt in index order, its delays 0 to 7 went to lanes 0, 1, 2, 3, 4, 4,
5 and 5, so the raw-window positions 2 to 4 of that stream fed lanes 1
and 2, 2 and 3, and 3 and 4 (x 1,619 and 814 um). Dealt in the lane order
0, 1, 4, 5, 2, 3, the delays go to lanes 0, 1, 4, 4, 5, 5, 2 and 3, and
each position feeds one lane, or two lanes side by side or across the
spine. At five lanes stream 3 goes to lanes 4, 4, 2, 2, 2, 3, 3 and 3.
Seven lanes share no stream between pairs, and their tables are
unchanged. The slot map and the collections are the same at every lane
count. Only the operand candidates, selects and tap-window locations of
the generated package move.

The orders were compared with the estimate of run spine-01 (a script in
the build folder, not part of the project), which gives the sums at six
lanes in the table below.

===============================  ===========  ===========  ===========  ===========
sum over window flops (um)       reader span  reader span  net span     net span
                                 index order  lane order   index order  lane order
===============================  ===========  ===========  ===========  ===========
cancelled window, 1,088 flops    13,187       13,187       32,966       32,966
raw window, 640 flops            57,439       44,566       121,314      98,863
regeneration window, 126 flops   114,827      109,336      114,827      109,336
all windows                      185,452      167,088      269,107      241,165
===============================  ===========  ===========  ===========  ===========

At five lanes the net span of the raw window falls from 95,725 to 80,035
um and that of the regeneration window from 114,827 to 109,336 um. Of
the 720 orders at six lanes, the lowest sum of the raw and regeneration
net spans is 208,041 um, against 208,198 um for the lane order, which is
kept so that one order deals both kinds of taps.

On the layouts, the sum over the window flops of the box around each
flop's output tree (through its buffers) was measured on the global
route database: 174,124 um to 141,390 um for the raw window, 94,342 um
to 92,611 um for the regeneration window and 195,637 um to 188,006 um
for the cancelled window.

3 Global route
==============

The regions are those of run spine-01. The figures of both runs are
given in the table below.

=====================================  ================  ================
figure                                 spine-02-base     spine-02
=====================================  ================  ================
commit                                 07dd187           07dd187, trial
cells at synthesis (synthesis count)   51,076            50,919
synthesis estimate of the clk period   met, 0.05 ns      missed, 0.30 ns
overflow after the first route         63                75
overflow at the end of the stage       50                92
spine, tracks (worst gcell edge)       27 (2)            31 (2)
band under the cancelled buffers       14 (2)            21 (2)
channel's north end                    2 (1)             30 (2)
elsewhere                              7 (2)             10 (2)
spine, horizontal and vertical         17, 10            15, 16
wire length, global route              5,305,477 um      5,313,305 um
repair buffers, placement              1,602             1,612
repair buffers, after the tree         2,315             2,414
hold buffers, after the tree           397               519
hold buffers, global route stage       369               750
=====================================  ================  ================

The last lines of the two runs' global routing logs::

  spine-02-base  [INFO GRT-9010] 49 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
  spine-02       [INFO GRT-9010] 89 gcell edges exceed the adjusted capacity by 92 tracks; all have free tracks.

In spine-02-base the spine overflows in columns at x 853 um (nine
horizontal edges) and x 968 um (five), and vertically at x 983 to 1,062
um. The window nets named there are mostly of the raw window (38
mentions, against 27 of the regeneration window and 23 of the cancelled
window). In spine-02 these columns are gone, but for one vertical edge
at x 968 um. The spine overflows instead at x 1,120 to 1,228 um (13
horizontal edges, nets of the cancelled and regeneration windows first)
and along y 421 um from x 1,256 to 1,458 um (vertical edges).

The rise lies mostly outside the spine. The 30 tracks at the channel's
north end, and 10 more just below y 1,100 um that are counted elsewhere,
are vertical edges at x 1,220 to 1,300 um. Traced back through their
buffers, the nets named there (604 mentions) start at the sample port
(168), the raw buffers' SRAM outputs (90), the despreader (56), the
clock tree (37) and unnamed logic (197), and none at a window or a lane.
The sample port's cells moved 211 um east on average (mean x 983 um to
1,194 um), towards that channel and the band under the buffers. The
schedule change does not touch these nets, which points to a different
placement of the new netlist rather than to the windows.

The placed slice check passed on spine-02 (3,064 slots, none beyond 2
rows).

4 Open
======

The change shortens the raw window's nets as estimated, but it did not
lower the overflow in the spine or in total in this trial, so global
routing gives no reason for it, and the neighbor taps stay in index
order. The trial passed the schedule check, the model and unit tests at
five to seven lanes, the update loop check and sign-off's bench,
mutants and coverage checks. Each figure rests on one layout of each
commit, and no second placement was tried. Synthesis estimated the clock
of the new netlist to be missed by 0.30 ns on a path into the lane
reduction, and the global route stage added twice as many hold buffers.
Neither was traced. Detailed routing, the ECO and sign-off were not
run on these layouts.
