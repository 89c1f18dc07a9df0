======================================================
Run repair-01: repair buffers above the fanout floor
======================================================

1 What was run
==============

Release 1.2 aims at no more than half of route-18's 9,053 repair buffers
above the fanout floor, 4,526. The account of route-18 (run account-01)
found 10,179 of its 14,344 repair buffers to be the timing repair's
rebuffering, 4,811 of them on nets of at most eight sinks that need none
for fanout, and the global placement's own timing repair putting in
85,215 um2 of buffers and sizes (11% of the cell area) before any other
step. Three changes that lower what the timing repair aims at were
therefore tried, each on the flow of route-19 (commit 7f108d0) and of
route-20 (commit 7345af1), with ``make eco`` and ``make stage-paths`` at
4 threads in build folders of their own:

* setup repaired to 0.05 ns instead of 0.15 ns at the tree and global
  route stages (``SETUP_SLACK_MARGIN``),
* a lower price of period against area in every repair, 0.5% of area
  for 1% of period instead of the layout tool's default of 1.2%,
* no repair inside global placement, so that repair starts after it,
  with both changes above (on route-20 only; on route-19 alone).

2 Results
=========

The floor of route-20 is 5,195 buffers, so the target is about 9,700
repair buffers in all. The results are given in the table below (the
flow's figures; overflow at the end of the global route stage).

==============================  =======  ==============  ==============  ============
layout                          repair   above the       setup before    global route
                                buffers  floor, about    the ECO         overflow
==============================  =======  ==============  ==============  ============
route-19                        14,095   8,841           +0.143 ns       88
route-19, setup margin 0.05     13,040   7,800           +0.217 ns       335
route-19, area price 0.5        12,997   7,800           +0.219 ns       316
route-19, no placement repair   12,705   7,500           +0.209 ns       569
route-20                        13,267   8,072           +0.208 ns       50
route-20, setup margin 0.05     13,718   8,500           +0.031 ns       405
route-20, area price 0.5        12,795   7,600           +0.254 ns       95
route-20, all three             12,874   7,700           +0.028 ns       683
==============================  =======  ==============  ==============  ============

The best, 12,705, is still about 3,000 buffers above the target, and each
change raised the global route overflow, by 45 to 633 tracks. The excess of the trials is
estimated with route-20's floor; the account was run on route-19 and
route-20 only.

3 Open
======

The target is missed by three attempts and stays open. What limits it:
the timing repair buffers long two-pin and few-pin nets across the
die, and the lane reduction's adder tree and the window spine keep
paths within a few hundred picoseconds of the period, so a lower aim
moves buffers between stages rather than removing them. Decoding or
copying the selects and enables was not tried: their whole excess is
1,065 buffers in route-20, so even at the floor the total would stay
above 6,900.
