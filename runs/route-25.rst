==========================================================
Runs route-25 to route-27: the first gated layouts
==========================================================

1 What was run
==============

Each layout was built from the synthesized netlist with the flow of the
commit named below, through global routing (``make grt``) for the trials
and through the ECO stage (``make eco``) for the runs that went on. The
trials ran at 4 threads in build folders of their own, side by side,
but for 25b, the first, which ran at the flow's 8 threads; the layouts
that went on ran at 8 threads as well. Overflow is the last
line of the global route step, and the knot is the part of it in the
100 um square at x 1,300 to 1,400 um, y 800 to 900 um, the channel
between tap memory 2 and cancelled buffer 1, east of the channel between
the buffer columns.

2 Overflow at the channel under cancelled buffer 1
==================================================

The first gated netlist (all 167 gates of the time, one gate for each
bank) ended global routing 425 tracks over, 360 of them in the knot,
against 71 for route-24. To find which banks drew the congestion there,
four netlists were built side by side with the same flow:

=============================================  =======  ==========  ======  =====
netlist                                        cells    overflow    knot    run
=============================================  =======  ==========  ======  =====
RTL of 57bed0c (release 1.3 folded, no new     51,352   43          11      25a
gates)
every gate                                     47,496   425         360     25b
every gate but the top-level registers'        47,812   356         284     25c
every gate but the chip buffers'               47,860   137         96      25d
every gate but the sample port's               48,293   342         262     25e
=============================================  =======  ==========  ======  =====

The chip buffers' gates drew most of it. The bounding boxes of the flops
behind each gate showed why: in 25c the fill level of raw buffer 1 stood
at x 1,061 to 1,098 um and its pointers at x 1,604 to 1,693 um, with
their one gate at x 1,112 um, so the gate's tree and the logic between
them crossed the channel; the cancel unit's beat (64 flops, x 615 to
1,913 um) and the regenerated samples (128 flops, x 673 to 1,854 um)
each crossed it with one tree as well. In release 1.3 these flops sat on
local leaves of the root tree. The placer also pulls a gate towards the
logic of its enable, and its flops towards the gate.

Two changes followed. Banks that feed both sides of the channel are
split by side, each part with a gate of its own and the same load
condition: the chip buffer's write pointer, read pointer and fill level,
the cancel unit's beat by the chip buffer it feeds, and the regenerated
samples by the half of the cancel unit they feed. And the channel from
the west edge of cancelled buffer 1 to the soft blockage at the mouth,
x 1,308 to 1,383 um, y 815 to 875 um, gets a
soft placement blockage as well. Each was tried alone and together:

=============================================  ==========  ======  =====
netlist and floorplan                          overflow    knot    run
=============================================  ==========  ======  =====
split banks                                    254         198     25f
split banks, hard blockage in the channel      91          54      25g
split banks, soft blockage in the channel      25          2       25h
=============================================  ==========  ======  =====

The hard blockage also kept repair buffers out, and they then stood at
its edges. Route-25 is 25h at the flow's 8 threads through the ECO.

The congestion picture of 25b is ``runs/congestion-route-25b.png``; that
of route-27 is ``runs/congestion-route-27.png``.

3 Results
=========

Route-25 ended global routing 25 tracks over (2 in the knot), detailed
routing with no marker, and its ECO printed::

  eco routed: setup 0.374 ns slow, hold 0.043 ns fast
  eco final: setup 0.374 ns slow, hold 0.110 ns fast

``flow/gate_places.py`` on its final DEF found six of the 167 gates
more than 50 um outside the box of their flops: ``g_lane[2]`` and
``g_lane[5]`` accumulator a (168 and 112 um from the flops' centroid),
``u_axi_regs.u_gate_status`` (266 um), ``u_cancel_buffer_1`` read pointer
(176 um), ``u_raw_buffer_1`` write pointer (437 um) and the sample port's
skid head (371 um). The placer had left each of them near the logic of
its enable. Route-26 adds a step after global placement that moves each
gate to the centroid of the flops that it clocks, before detailed
placement (``flow/place_gates.tcl``); the move was up to 912 um.

Route-26 ended global routing 58 tracks over (31 in the knot), detailed
routing with no marker, and its ECO printed::

  eco routed: setup 0.230 ns slow, hold 0.052 ns fast
  eco final: setup 0.231 ns slow, hold 0.111 ns fast

Every gate then stood within 50 um of the box of its flops (median
11.4 um from their centroid; the largest, 156.5 um, is collect stage 5
of the frame sequencer, whose 19 flops span a half perimeter of 869 um). Setup at the slow corner came out 0.143 ns below
route-25's.

Route-25 ran from the working tree of 50ed66d with the split banks and the
blockage not yet committed; route-26 from that of
ed13136 with the gate step added. Both were committed after the runs.

Route-27
========

Route-27 is route-26 with the spare groups of the top-level registers
counted again, their flops in the top's generate blocks included, which
gives back the 64th group: 704 spares in 64 groups. It ran at the flow's 8 threads from the working
tree of 2152fc2 with that change not yet committed (it is e978425),
through the ECO:
global routing 37 tracks over, detailed routing with no marker, and::

  eco routed: setup 0.342 ns slow, hold 0.075 ns fast
  eco final: setup 0.342 ns slow, hold 0.111 ns fast

Every gate stood within 50 um of the box of its flops (median 10.9 um
from their centroid, largest 159.7 um, collect stage 5 again). The whole
sign-off run with ``--record`` on its build ended::

  PASS  rtl          7 of 7 items passed, 2924 s
  SIGNOFF PASS eqic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.436 ns and hold slack +0.096 ns (fast corner, the
write address input ``s_axi_awaddr[7]`` into its capture register),
power 51.52 mW on the workload and 47,473 cells at synthesis by
sign-off's count, and wrote the ``eqic`` rows of ``runs/signoff.csv``.
The rtl check's proof on the RTL as written ended, with 226 of 29,133
compare points on its random cycles. ``make account`` on the same build
gave the power by group, and ``make gated-share`` the gated share of
flop clock edges, 81.06%.
