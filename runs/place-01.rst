==========================================================
Run place-01: first placement of the RTL
==========================================================

1 Design and settings
=====================

The run took the RTL of the working tree at 23:05 UTC on 19 December 2026
(commit d64092e with the RTL not yet committed) through synthesis at
7.27 ns and the slow corner, and then through the floorplan, scan swap,
power grid, slice placement, global placement, design repair and
detailed placement of the layout flow. Timing was read after detailed
placement in the func and shift modes at the slow corner, with ideal
clocks, 5% derates and the uncertainties of the specification. No clock
tree, timing repair or routing had run, so hold was not yet repaired.

The synthesized netlist is counted in the table below, with logic cells
counted as sign-off counts them (buffers and tie cells left out).

====================  ==============  ================================
figure                value           plan
====================  ==============  ================================
cells                 59,240
logic cells           56,543          about 32,000
flops                 8,921           about 6,000 before scan
cell area             907,131 um2     about 650,000 um2
SRAM area             536,534 um2     536,500 um2
====================  ==============  ================================

The cell count is 1.77 times the plan. It stays below the ceiling of
96,000 logic cells that the sign-off size check allows for a planned
size of 64,000, but the outline grows with it. At 54% utilization the
core came out at 2,067.8 um by 1,289.0 um (54.16%, aspect 1.604), against
1,875 um by 1,172 um in the plan. The slice script derived lane bands of
286.8 um and a window spine of 162.6 um from the window flop area.

2 Results
=========

The first placement met every check of the flow: no unconstrained
endpoint in either mode, no constraint that matches nothing, legal and
fixed SRAMs, every supply pin connected, the floorplan check, the slice
check (no scripted flop moved from its slot) and equivalence of the
placed netlist, scan chains included, with the RTL in functional mode.

In the table of runs, area is the standard-cell area after detailed
placement and overflow the tracks over the adjusted capacity in a global
route of the placed design. The DRC column stays empty until the design
is routed.

The worst setup path is the release of the datapath reset. Its flop
drives the reset pins of about 8,900 flops through the buffer tree that
design repair built, and the recovery check misses by 2.26 ns::

  ^ u_reset_sync_dp.sync_q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)   0.253
  ^ load_slew5837/X (sg13g2_buf_1)                          2.948
  ^ g_lane[2].u_lane.operand_tap_q[14]/RESET_B               2.955
                          -2.256   slack (VIOLATED)

The worst logic path runs from ``u_frame_sequencer.running_q`` to
``u_lms_error.part_q[16]`` and misses by 1.21 ns, with eight buffers of
design repair on a net of high fanout before the adder tree. A clock tree
and timing repair have not run on either path yet.

Global routing of the placed design overflowed the adjusted capacity by
405 tracks on 400 gcell edges, all with free tracks left, and no part of
the die asked for more than detailed routing can fill. The tightest area
lies in the window spine near (821, 504) um.

3 Trials
========

Three settings were tried against the first placement on the same
netlist. Their figures are given in the table below.

======================  ========  ===========  =========  ========  ======================
run                     WNS (ns)  TNS (ns)     hold (ns)  overflow  slices beyond 2 rows
======================  ========  ===========  =========  ========  ======================
place-01                -2.256    -618.3       -0.601     405       0
plain global placement  -4.527    -2,210.8     -0.609     54,586    0
spine at 35% flops      -2.569    -647.6       -0.610     727       0
slices freed after GP   -2.212    -578.3       -0.610     not run   218 (worst 6.35 rows)
======================  ========  ===========  =========  ========  ======================

Global placement without timing drive left 21.5% of the die over the
routable capacity, so timing-driven placement stays on.

A taller spine (flops at 35% of its area instead of 45%) lowered the
densest spine bins from about 85% to about 75% of cell area, but the
overflow nearly doubled and the timing got worse, so 45% stays.

With the slice flops freed after global placement, detailed placement
moved 218 of them more than two rows from their slots, the worst by 6.35
rows, for 44 ps of WNS and 40 ns of TNS. The flops therefore stay fixed through detailed
placement. Later stages must keep them within two rows of their slots.

4 Open points
=============

The reset release path needs a tree of its own or a reset register per
region before timing closure. The early sign-off run passed on this
placement (lock, sdc, constrained and exceptions) in a copy of the
project with a design description written for the purpose, because the
project had none yet. Routing, the clock tree, hold repair and the fast
corner were not run.
