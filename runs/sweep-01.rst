==========================================================
Run sweep-01: neighbor block phases across a commit
==========================================================

1 Cause
=======

The ``+test=reset_ctl`` segment that resets the control side inside a
commit stalled for good on the RTL of commit efb7864. Its commit moves
the neighbor from block index 3 to index 11 at the commit chip (the
index of a chip is its neighbor position modulo 16). The despreader held
two decided blocks, so the tail of the old block and the short block
after the commit filled both, the next full block held the collector,
the neighbor queue filled and no frame could start again. Commit
cff99f9 gives the despreader three entries. This run checks every pair
of old and new index against the model.

2 Run
=====

The RTL of commit 79357a8 (three entries) was simulated with the
testbench of that commit, built once as sign-off builds it. A driver
outside the repository generated each case with the model and the
generator's own functions and ran it on eight pinned processes. Every
case checks that the model gives the planned old and new index at the
commit chip, that its symbols differ from those of a run without the
commit, and then compares every symbol with the model. Two flows of the
testbench were used, as the table below gives.

==================  ===========================================================
flow                case
==================  ===========================================================
``reset_ctl``       input runs free, control reset 18 chips after the commit
                    chip, tap writes to the old and new bank 60 chips after it
``commit``          input paused at the commit chip, segment 0 with the commit
                    chip on a ``ctl_clk`` edge, segment 1 between edges and with
                    the symbol port stalled around the switch
==================  ===========================================================

3 Results
=========

The outcomes are given in the table below. The whole sweep of 564
cases took 48.5 s of wall time, and a single case 0.43 to 1.01 s.

=========================================================  =====  ==============
set                                                        cases  outcome
=========================================================  =====  ==============
``reset_ctl``, old and new index 0 to 15                   256    256 pass
``commit``, old and new index 0 to 15, both parities       256    256 pass
old mask full or empty, five index pairs, both flows       20     pass
mask full to empty and empty to full, two pairs, both      8      pass
commit of ``NB_MASK`` alone, six indexes, four masks       24     pass
=========================================================  =====  ==============

The same sweep with the despreader set back to two entries stalled in
108 of the 564 cases and passed the rest, as the table below gives. At
index 3 to 11 the testbench printed the line of the original failure::

  CHECK FAILED (reset_ctl): past the regeneration's switch: input stalled at 222 of 260 beats

===========  ==========================================================
old index    new indexes that stall with two entries
===========  ==========================================================
0            none
1            6 to 15
2, 3         8 to 15
4, 5         10 to 15
6, 7         12 to 15
8, 9         14, 15
10 to 15     none
===========  ==========================================================

4 Not covered
=============

Only one simulator seed and one data seed per flow were run, with no
gaps at the sample port and commits at slots 4 and 9 only. No four-state
or netlist simulation was made. The same driver at five and seven lanes
met the open item of section 3 of the specification: the testbench's
own runs fail there with an AXI4-Lite time-out on an equalizer tap
access while frames run, which the RTL of commit a6d7d50 shows too in
``+test=axi_meet``.
