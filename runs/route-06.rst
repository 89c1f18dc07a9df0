================================================================
Runs route-05 and route-06: window drive, setup margin, well gap
================================================================

1 Cause
=======

Run route-04 missed setup by 0.085 ns at the slow corner on paths from
window flops to lane operand registers, where the flow's timer read
0.21 ns better than sign-off, and broke the well rule NW.b1 along the
pin edge of tap memory 2. Three changes went into route-05:

* The slice script gives every window flop the stronger flop of the
  same footprint (``sg13g2_sdfrbpq_2``), because each window sample
  feeds all six lanes over about 230 fF.
* The flow repairs setup with a margin of 0.15 ns at the clock tree and
  at global routing.
* The ECO stage repairs with a late derate of 8% instead of the 5% of
  the constraints, because a setup margin given to its repair was not
  reached.

Run route-06 added one more: tap memory 2 keeps its pin edge at least
2.42 um above the rail below it, so that the p-well between the cells'
n-well and the macro's is 1.8 um wide.

2 Results
=========

The figures of the flow are given in the table below. Setup and hold are
the ECO stage's own figures at the 5% derate of the constraints, on
extraction with the slow corner's capacitance.

=========  ===============  ================  =========  ==========  ===============
run        setup WNS (ns)   hold WNS (ns)     overflow   markers     cell area (um2)
=========  ===============  ================  =========  ==========  ===============
route-04   0.023            0.111             241        0           1,051,600
route-05   0.326            0.111             815        0           1,054,179
route-06   0.133            0.112             788        0           1,048,587
=========  ===============  ================  =========  ==========  ===============

The repairs with a margin cost global routing: the overflow rose from
241 to 788 tracks, with the tightest area (115%) in the strip of core
between cancelled buffer 1 and the east edge, at (1987, 878) um. All
overflowing edges kept free tracks, and detailed routing ended without
markers in both runs.

The sign-off run of route-06 is described in section 3.

3 Sign-off of route-06
======================

Run route-06 was built from the RTL frozen at a6d7d50 (49,996 cells at
synthesis) in the outline of that freeze, with the flow scripts of the
working tree. The sign-off run was ``signoff run signoff/eqic.toml -D
build=build/backend7 -D variant=eco --out build/signoff/route-06
--record``, and it ended::

  SIGNOFF PASS eqic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that ran passed, the decks without the kit's extra rules,
as at a release of a block of over 10,000 cells. The figures of the run
are given in the table below, and ``route-06-signoff.txt`` holds the
excerpt of its report.

===============================  ===============================
figure                           value
===============================  ===============================
setup slack, func, slow          0.145 ns
hold slack, func, fast           0.103 ns
clock latency, clk, slow         2.676 ns
port skew                        0.108 ns
power (workload at 7.27 ns)      73.1 mW
static IR drop                   1.45 mV (0.12%)
DRC and router markers           0 and 0
cell area                        1,060,836 um2
utilization                      64.0%
wire length                      4,215,072 um
===============================  ===============================

The own checks of the slices, the scan chains and the floorplan passed
on the final DEF (2,946 slots, none beyond two rows; eight chains with
every scan flop, none through a synchronizer), and the clock skew check
passed at both corners. The ctl_clk registers are clocked 0.018 ns
before the clk registers that they exchange data with at the slow
corner and 0.001 ns after them at the fast one, and the port registers
lie within 0.040 ns of the mean arrival.

4 Not done
==========

The overflow of global routing was not removed. It fell from 566 to 241
tracks with the wider channel under the cancelled buffers and the
Metal3 setting, and rose to 788 tracks with the setup margin of this
run. Detailed routing ended without markers in every run. The core has
no Metal5 straps, for the reason given in the power grid script.
