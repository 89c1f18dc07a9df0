==========================================================
Run spares-01: spare cell groups
==========================================================

1 What was run
==============

The layout flow ran from the synthesized netlist of release 1.0 (the RTL
has not changed since) to the ECO variant, at commit ca373f0 with four
threads, and the groups of the specification's section 10 were made after
the first global placement. A rebuild of commit eb9c559 without spares,
also at four threads, gave the same global route overflow as route-16
(52 tracks) and the same placed timing, so the figures of route-16 serve
as the reference below.

Two earlier versions were run on the way. Commit 5bf61be gave each SRAM
wrapper one group (48 groups), which reached only 14 to 28 of a
wrapper's 60 or 64 flops within 150 um. Three groups to a wrapper reach
43 to 54, and the block went to 62 groups. One experiment, with the
spare flops' clock pins tied low instead of on the tree, ran to global
route to find where the extra overflow of section 4 comes from.

2 Groups at placement
=====================

The spare script logged the following lines at global placement::

  spares: 110 slice columns and 140 keep-outs in all
  spares: unit memory_test has no flops in this netlist and gets no group
  spares: 4959 of 6877 flops of these units within 150 um of a group of their unit
  spares: 62 groups, 8324 um2, at most 114.1 um from their targets

The units that reach the fewest of their flops are the cancel unit (10
of 65, its flops spread 1,257 um along the channel under the buffers),
the code generators (41 of 104) and the LMS error (57 of 114). The scan
stitch gave the same eight chains as route-16 (1,200 or 1,201 flops on
``clk``, 311 on ``ctl_clk``). The scan swap logged no spare flop, since
the groups are made after it; its exclusion by name only guards a later
change of the order. The tie-sink repair logged the same 2 trees, 175
repeaters and 804 tie cells as the rebuild without spares. It skips the
spare tie cells because it would otherwise take the spare buffers and
inverters for a repeater tree behind a tie and remove them, which was
found by reading the script, not seen in a run.

The spare check (``make check-spares`` with ``SPARES_DEF``) passed on the
DEF of every stage: placement, clock tree, global route, routing, the
final layout and the ECO variant. Each gave::

  PASS  spare cells in the layout: 682 of 682
  PASS  spare cells of the same cell at their recorded place (682)
  PASS  spare cells held in place (FIRM, written FIXED)
  PASS  spare cells 2.4 um clear of the slice columns
  PASS  spare cells clear of the SRAMs' 25.0 um pin strips and 10.0 um edges
  PASS  spare inputs on their own group's ties, at most 8 to a tie
  PASS  spare outputs open, so no spare is on a scan chain or drives logic
  PASS  spare flops clocked from their recorded clock port

In the databases of the clock tree, the final layout and the ECO variant
all 620 spare cells other than flops and all 124 tie nets kept
dont_touch, and no spare flop had it. ``make check-spares-bad`` failed
on its broken copy with all four faults named, and the placed check
failed on a copy with dont_touch taken from ``spare_00_nand2_0`` and put
on ``spare_01_flop``::

  check: FAIL spare spare_00_nand2_0 lacks dont_touch
  check: FAIL spare spare_01_flop has dont_touch

The floorplan check read 55.04% utilization at synthesis with the spare
cells, against 54.71% without them and the limit of 56%. The layout
picture of the final layout is ``runs/spares-01.png``.

3 Stages against release 1.0
============================

The flow's own figures of each stage (``make stage-paths``) are given in
the table below against route-16, with sign-off's slack and electrical
checks on the ECO variant.

=============================  =================  =================
figure                         route-16           spares-01
=============================  =================  =================
setup slack, place (ns)        -0.609             -0.621
setup slack, cts (ns)          +0.287             +0.312
setup slack, grt (ns)          -0.124             -0.019
setup slack, routed (ns)       +0.071             -0.112
setup slack, eco (ns)          +0.073             +0.009
hold slack, eco, fast (ns)     +0.109             +0.094
sign-off setup slack (ns)      +0.150             +0.080
sign-off hold slack (ns)       +0.108             +0.091
sign-off electrical            19 of 19 passed    19 of 19 passed
global route overflow          52 tracks          86 tracks
router markers, base and eco   0 and 0            0 and 0
utilization, routed            66.7%              67.5%
=============================  =================  =================

The same endpoints lead as in route-16 (``u_lane_reduce.tree_q[*][26]``
and its neighbours). They read better than route-16 at global route and
worse once routed, so the loss comes with the routes and not with the
placement. The ECO repaired them to +0.009 ns, and sign-off read +0.080
ns. The clock check of the ECO variant passed at both corners, with a
crossing insertion difference of 0.003 ns at the slow corner and the
port registers within -0.034 to +0.050 ns of the mean. The scan check
traced the eight chains of the final netlist and shifted them with no
wrong bit (``8715 scan flops, ... 26 plain synchronizer flops, 62 spare
flops``), and still failed on both of its bad netlists. Early sign-off
on the placed DEF passed its four checks (lock, exceptions, constrained,
sdc).

4 Global route overflow
=======================

Global routing ended with 86 tracks of overflow against 52 in route-16,
no gcell more than two tracks over, and detailed routing ended with no
violation. The added overflow lies across the window spine (picture
``runs/congestion-spares-01.png``), where there is no group. The square
from 750 to 1,250 um in x and 250 to 500 um in y holds 68 tracks against
28 in route-16. The channel under the cancelled buffers went from 22 to
13. Of the 86 tracks, 8 lie within 20 um of a group, 6 of them beside
``spare_28`` in that channel. The runs gave the overflows listed in the
table below.

=======================================  ========  ======================
run                                      groups    global route overflow
=======================================  ========  ======================
rebuild of eb9c559, no spares            0         52
spares-01-48 (commit 5bf61be)            48        84
spares-01-unclocked (spare clocks tied)  62        74
spares-01                                62        86
=======================================  ========  ======================

The groups alone, without their flops on the tree, added 22 tracks, and
the flops on the tree 12 more. The runs route-12a to route-16 moved
between 50 and 117 tracks from one small change to the next, and the
added overflow lies away from the groups, so it is taken for the
placement's response to the change rather than a crowding at the groups.
The target of no overflow stays missed, now by 86 tracks.

5 Trial of a metal-only change
==============================

The steps of the integration notes (section 8.2) were tried on the final
layout of the ECO variant with a script outside the repository, in a
flow variant of its own (``spare_trial``). The spare buffer of group
``spare_21`` (lane reduction) was put into the net
``u_lane_reduce.tree_q[0][9]``, ahead of its load nearest to the group
(6.4 um away)::

  [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_21_buf
  [ERROR ODB-0372] Attempt to disconnect iterm spare_21_buf/A of dont_touch net spare_21_tie_0
  [INFO DRT-0199]   Number of violations = 0.
  trial: 147420 instances before, 147420 after, 0 changed in place, orientation, cell or status
  trial: check_antennas 0

The two refusals came while dont_touch was still set, and led to step 2
of the notes. The spare check then failed for ``spare_21_buf`` alone, its
input off the tie and its output driving a net, as it must. The trial
layout was neither timed nor signed off.

6 Not run
=========

The whole sign-off run, the equivalence job (the synthesized netlist is
that of release 1.0), the reset X and update loop checks, the hand-off
views and their read-back were not run. The memory self-test controller
is not in the netlist yet, so its groups were not made.
