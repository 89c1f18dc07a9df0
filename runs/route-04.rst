==============================================================
Run route-04: scan port nets mended, ECO on sign-off's corners
==============================================================

1 Cause
=======

Run route-02 failed sign-off on a scan output port net that kept the
port's name, on the missing scan port buffers, on 0.54 ns of setup at
the slow corner and on hold at the control port outputs. Run route-03
had built the same layout with Metal3 keeping back 40% of its tracks in
global routing (adopted from the trial of route-02) and with port
buffers on the scan ports. This run added the renamed port net of the
stitch and the new ECO stage. Its layout up to the ECO equals that of
route-03, figure for figure.

2 Results
=========

Global routing overflowed by 241 tracks (all edges with free tracks)
and detailed routing ended without markers. The ECO stage placed 77
delay cells at the control port outputs, and after two rounds of repair
on extraction with the slow corner's capacitance read a setup slack of
0.023 ns and a hold slack of 0.111 ns.

The whole sign-off run (``signoff run signoff/eqic.toml -D
build=build/backend4 -D variant=eco --out build/signoff/route-04``)
passed lock, design, size, structure, placement, grid, crossings,
antenna, equiv, bench, parasitics, electrical, corners, macros,
coverage, exceptions, constrained, clocks, sdc, gatesim (22 of 22),
power, routing, ir, mutants and lvs. Two checks failed::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.084573 ns (at least 0),
        u_sample_window.raw_window_q[1][4]$_DFF_PP0_/Q to
        g_lane[1].u_lane.operand_sample_q[1][4]$_DFF_PP0_/D; 2 of 17755 endpoints miss
  FAIL  drc    rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell
        regions (different net) is 1.8 um' at (1009.04, 749.52)

The figures of the fixes are given in the table below.

==================================  ===========  ===========
item                                route-02     route-04
==================================  ===========  ===========
setup, func, slow (ns)              -0.539       -0.085
output hold, func, fast (ns)        -0.137       met
gate-level tests of final netlist   0 of 11      11 of 11
registers that differ (equiv)       2            0
ports without a buffer              2            0
==================================  ===========  ===========

3 Diagnosis
===========

The two failing paths start at window flops and end at lane operand
registers. Every cell on them has the smallest drive, and the window
flop drives 231 fF with an edge of 1.2 ns::

  3  231.4365  1.1981  1.1675  4.2677 v u_sample_window.raw_window_q[1][4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
  1   80.5291  1.4638  1.4616  6.8090 v _047562_/Y (sg13g2_nand4_1)

On the same layout and capacitance the flow's timer read this path at
+0.129 ns, 0.21 ns better than sign-off: 0.10 ns of it on the launch
clock path and 0.15 ns on the data path, with the slowest edges
differing most. The window flops are fixed in their slots, and the
repair did not give them a stronger drive.

The well marker runs along the whole pin edge of tap memory 2. The
n-well of the cells in the row below reaches 748.83 um and that of the
macro starts at 750.215 um, so the p-well between them is 1.39 um wide
against 1.8 um.

4 Fixes
=======

Run route-05 gives the window flops the stronger flop of the same
footprint in the slice script, repairs setup with a margin of 0.15 ns
in the flow, and runs the ECO repair with a late derate of 8%. Run
route-06 also keeps tap memory 2 at least 2.42 um above the rail below
its pin edge.
