==========================================================
Run place-02: placement density
==========================================================

1 Cause
=======

Run place-01 placed the design at a target density of 0.62 and left a
setup WNS of -2.256 ns and a TNS of -618.3 ns after detailed placement.
Its worst path was the release of the datapath reset, whose buffer tree
spans the whole south stack, followed by control paths into the LMS error
unit. The same synthesized netlist as in place-01 was placed again at
other target densities, and at 0.62 and 0.70 with two more placer seeds,
to tell the effect of the density from the spread between seeds. The
flow's own seed variable turned out not to reach the placer (seed 2
repeated seed 1 exactly), so the placer's seed was set directly.

2 Results
=========

Every run below passed the func checks of the flow (constraints that match,
constrained endpoints, legal SRAMs and connected supplies). Each global
route but the one at 0.55 left all overflowing gcell edges with free
tracks. The figures after detailed placement at the slow corner in func
mode are given in the table below.

=======  ====  ========  ===========  =========  ========  ====================
density  seed  WNS (ns)  TNS (ns)     hold (ns)  overflow  die above capacity
=======  ====  ========  ===========  =========  ========  ====================
0.55     1     -3.491    -1,393.7     -0.601     10,752    2.9%
0.62     1     -2.256    -618.3       -0.601     405       0.0%
0.62     2     -1.163    -44.5        -0.584     273       0.1%
0.62     3     -4.407    -938.7       -0.607     397       0.1%
0.66     1     -1.633    -194.6       -0.490     2,230     0.2%
0.70     1     -0.303    -7.1         -0.613     862       0.2%
0.70     2     -0.575    -12.6        -0.626     581       0.0%
0.70     3     -1.453    -166.6       -0.606     362       0.0%
0.75     1     -1.838    -279.4       -0.615     435       0.1%
=======  ====  ========  ===========  =========  ========  ====================

The seed moves WNS by up to 3.2 ns at 0.62 and 1.2 ns at 0.70, so a single
run decides little. Over three seeds the mean TNS is -534 ns at 0.62 and
-62 ns at 0.70, and the worst seed at 0.70 is better than two of the three
at 0.62. Overflow stays in the same range. A density of 0.55 spread the
south stack into the channels and overflowed badly.

3 Fix
=====

The target density is now 0.70 and the placer's seed is pinned to 1. With
that, the only failing setup paths after placement are the reset release
into the lane registers, which misses by 0.303 ns::

  Startpoint: u_reset_sync_dp.sync_q$_DFF_PN0_
  Endpoint: g_lane[2].u_lane.accum_a_q[0][0]$_DFFE_PP0P_
            (recovery check against rising-edge clock clk)
                                    -0.303   slack (VIOLATED)

The worst path between data registers then meets with 0.141 ns, from the
frame sequencer's lane stage to an operand register of lane 1. Shift mode
meets setup with 12.1 ns to spare.

4 Not checked
=============

Clock tree, timing repair, hold repair, routing and the fast corner were
not run. The reset release still needs a tree of its own or a reset
register per region. The seed study covers three seeds at two densities
only.
