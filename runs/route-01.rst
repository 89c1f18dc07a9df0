==========================================================
Run route-01: first clock tree, routing and ECO
==========================================================

1 Cause
=======

The placed design of commit b83944b was taken through the clock tree,
global and detailed routing, the final reports, the GDS merge and the
ECO stage for the first time. Three changes went in ahead of it.

The reset release nets and ``scan_en`` had long chains of buffers and
inverter pairs from timing-driven global placement. The tree of
``u_reset_sync_dp`` alone held 669 repeaters in up to 28 levels for
2,986 loads. The new script ``flow/buffer_trees.tcl`` removes every
repeater below each reset and scan enable driver after global placement
and builds a tree of clusters of at most eight loads::

  buffer tree input1512/X     8682 loads (0 inverted), 1594 repeaters removed, 1242 buffers added
  buffer tree _045891_/X      2986 loads (1 inverted),  522 repeaters removed,  427 buffers added

The reset release of the datapath then meets recovery by 3.0 ns at
placement, through three levels of buffers.

The first global route of the placed design overflowed by 566 tracks,
196 of them in the channel between tap memory 2 and the cancelled
buffers, at the east end of tap memory 2 (tightest area 103% at
(1368, 850) um). Both cancelled buffers face their pins into that
channel and their read buses run west through it. The channel was
widened from 40 um to 60 um and a soft blockage was put over its east
mouth. The global route of the placed design then overflowed by 291
tracks, spread over the lanes and the window spine, and the tightest
area fell to 102%.

2 Results
=========

The clock tree of ``clk`` has 8,341 sinks, a latency of 2.47 to 2.59 ns
and 125 ps of skew at the slow corner. The tree of ``ctl_clk`` had a
latency of 0.87 ns, and the clock script padded its root with three
delay cells to 2.60 ns against 2.57 ns of ``clk`` at the 650 ``clk``
registers that exchange data with it. The figures of each stage are
given in the table below (slow corner, both corners repaired).

===========================  ========  ========  =========  ==========================
stage                        WNS (ns)  TNS (ns)  hold (ns)  overflow or markers
===========================  ========  ========  =========  ==========================
clock tree, after repair     0.236     0.0       0.100      none
global route, after repair   0.209     0.0       0.100      404 tracks, tightest 98%
detailed route               n/a       n/a       n/a        0 markers, 0 antennas
ECO, routed and extracted    0.152     0.0       0.109      0 markers, 0 antennas
===========================  ========  ========  =========  ==========================

Detailed routing took 23 s on four threads and ended without markers.
Antenna repair after it added 141 jumpers and 6 diodes. The ECO stage
kept one round of repair on the extracted layout, which mended 18 hold
misses found on the routed wires.

3 Failures
==========

The sign-off run stopped in its netlist checks::

  ERROR rtl  yosys exited with 1: final.v:242147: ERROR: Cannot add cell `\tree_1298'
             because a signal with the same name was already created

The tree script had given the inverter of an inverted load group and its
output net the same name, which a Verilog netlist cannot hold. The
inverter, the buffers and the nets of the trees now have names of their
own kinds. The run was stopped, and no other check was judged.

The power grid step warned that a Metal1 rail 2 um below tap memory 2
had no via up along the macro, because the halo of the SRAM
grids (2 um) took the TopMetal1 vias off it. The final report's static
analysis read a worst drop of 29.6 mV on VDD. The halo is now 1 um.

4 Not checked
=============

No sign-off check ran to its end on this layout. The detailed route
was started with 404 tracks of overflow at global route, all of them
on edges with free tracks, as a trial of the later stages.
