==========================================================
Run route-18: the release 1.1 layout
==========================================================

1 What was run
==============

Route-18 rebuilt every stage of route-17 at 8 threads from the working
tree of commit 3c47a7e, with the ECO change that 3be5685 then committed
(``make eco``), and ran
the whole sign-off (``signoff run signoff/eqic.toml``, into a folder of
its own), the project's own checks (``make check-own``), ``make
stage-paths`` and ``make decoupling``. The base layout is the same as
route-17's, 214 tracks of global route overflow included; only the ECO
differs.

Route-17 reached the ECO 0.068 ns short of setup on the flow's
extraction and its ECO repaired to zero, so sign-off read +0.099 ns
against release 1.0's +0.150 ns. Sign-off reads the worst endpoints
about 0.08 ns better than the flow (0.077 ns on route-16, 0.081 ns on
route-17), so the ECO now repairs setup to 0.07 ns. The padded
``s_axi_rdata`` outputs read 1.2 ps below the 0.1 ns hold margin at
sign-off, so the ECO pads them 10 ps above it.

2 Results
=========

The ECO's own lines::

  eco routed: setup -0.068 ns slow, hold 0.083 ns fast
  eco repaired: setup 0.071 ns slow, hold 0.112 ns fast
  eco constant nets repaired: setup 0.069 ns slow, hold 0.112 ns fast
  eco: 0 router markers and 0 wiring faults left
  eco final: setup 0.069 ns slow, hold 0.114 ns fast

Sign-off passed every check but the record, which still held release
1.0's figures (``runs/signoff.csv`` now holds these)::

  figures: bench_pair_cycles=54 synth_cells=51171 die_area_um2=2.5702e+06 core_area_um2=2.4968e+06
           cell_area_um2=1.1588e+06 wire_length_um=4.1927e+06 power_mw=75.281 period_ns=7.27
           setup_slack_ns=0.1537 hold_slack_ns=0.1096 timed_endpoints=52793 exceptions=8
           excepted_endpoints=18722 max_delays_ns=27.27
  SIGNOFF FAIL eqic (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Against release 1.0 and route-17 the layout gives the figures of the
table below (sign-off's unless marked flow).

==================================  ==============  ==============  ==============
figure                              route-16 (1.0)  route-17        route-18
==================================  ==============  ==============  ==============
setup slack, slow                   +0.150 ns       +0.099 ns       +0.154 ns
hold slack, fast                    +0.108 ns       +0.099 ns       +0.110 ns
setup slack, typical                                +1.762 ns       +1.764 ns
hold slack, slow                                    +0.272 ns       +0.272 ns
shift setup, slow                   +6.438 ns       +6.610 ns       +6.610 ns
setup before the ECO, flow          +0.071 ns       -0.068 ns       -0.068 ns
cell area, routed                   1,128,462 um2   1,158,897 um2   1,158,814 um2
utilization, routed                 66.7%           67.9%           67.9%
power, workload                     72.4 mW         75.3 mW         75.3 mW
static IR drop                      1.00 mV         1.19 mV         1.19 mV
clock insertion, clk, slow          2.828 ns        3.233 ns        3.234 ns
port register skew                  121 ps          96 ps           96 ps
global route overflow               52 tracks       214 tracks      214 tracks
decap cells                         none            58,494          58,481
==================================  ==============  ==============  ==============

The cells of each kind after the ECO against route-17 (count and um2,
``make stage-paths``):

===========  ================  ================
kind         route-17 eco      route-18 eco
===========  ================  ================
logic        51,972 / 984,089  51,972 / 983,965
tree         2,073 / 24,667    2,073 / 24,667
hold_delay   3,652 / 37,025    3,656 / 37,074
repair       14,343 / 113,014  14,344 / 113,004
antenna      19 / 103          19 / 103
fill         79,668 / 757,476  79,735 / 757,559
===========  ================  ================

The own checks passed: eight chains traced and shifted with no wrong
bit (1,220 or 1,221 flops on each ``clk`` chain, 350 on ``ctl_clk``, the
26 synchronizer flops and 64 spare flops off the chains), no X after
reset, an update loop of 9, 10 and 11 cycles at five, six and seven
lanes, 3,064 slice slots with none beyond 2 rows, the 704 spare cells
at their recorded places, and no reset-domain crossing. The clock check
gave 0.021 ns between the two trees at the crossing registers at the
slow corner (limit 0.150 ns). Its log named the slow run "fast"; the
label is mended in 47716ad.

``make decoupling`` gave 112 pC after each ``clk`` edge from the
block's own capacitance, 991 pF of intrinsic decoupling and 1,941 pF of
decap cells (50,879 ``sg13g2_decap_8`` and 7,602 ``sg13g2_decap_4``),
and a droop of 38 mV (113 mV without the decap cells).

3 Open
======

The layout before the ECO misses setup by 0.068 ns on the flow's
extraction, where release 1.0 met it by 0.071 ns; the worst endpoints
are the lane reduction's adder tree, as in 1.0. The clock insertion
delay grew by 0.41 ns at the slow corner against release 1.0, and the
cause was not measured (the tree now also reaches the SRAMs' BIST clock
pins and the spare flops). Global route overflow is 214 tracks
(``runs/route-17.rst``).
