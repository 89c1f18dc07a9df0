============================================================
Runs route-19 and route-20: the first layouts of release 1.2
============================================================

1 What was run
==============

Both runs rebuilt every stage at 8 threads with ``make eco`` and ran
``make stage-paths``, ``make account`` (against the rebuild of route-18
in run account-01) and the sign-off checks ``slack``, ``clocks``,
``electrical``, ``power`` and ``ir`` into folders of their own.
Route-19 is commit 7f108d0: the self-test controller's clock gate, the
clock tree without a distance between buffers, the SRAM clock pins
built 1.0 ns early and the ``BIST_CLK`` pins on their port's clock net.
Route-20 is commit 7345af1, which adds the lane order of the equalizer
taps (run spine-01), the ECO's hold repair of missed ends only, and the
port buffers placed at their pins. Route-19 built again at 4 threads
gave the same stage tables and ECO lines.

2 Causes and fixes
==================

**Clock tree.** The account of route-18 found the ``clk`` trunk nine
cells long before its first branch, each cell 160 um or less from the
last, the distance that the flow gave the tree builder. Without that
limit the trunk is three cells (an inverter at the pin, a large
inverter at x 413 um and a large buffer at x 1,092 um), the first
branch is reached at 0.39 ns instead of 0.85 ns, and the flops see 10
to 13 levels instead of 32 to 36. The tree has 1,581 cells instead of
2,073.

**Hold at the SRAM inputs.** The 978 hold cells of route-18 at SRAM
address, data and BIST pins paid the kit's own hold requirement.
Clocking the SRAMs 1.0 ns early (specification, section 8.2) leaves no
hold cell at any SRAM pin. ``make sram-timing`` on route-20::

  sram clock slow: SRAM pins 22 mean 0.957 (0.877 to 1.003) ns, flops 8624 mean 1.905 (1.834 to 1.972) ns, advance 0.948 ns
  sram pins slow DIN      448 pins: setup +2.864 ns, hold +0.284 ns
  sram pins slow enables   33 pins: setup +1.569 ns, hold +1.163 ns
  sram pins slow DOUT     448 pins: setup +1.138 ns, hold +3.896 ns
  sram clock fast: SRAM pins 22 mean 0.436 (0.400 to 0.477) ns, flops 8624 mean 0.845 (0.795 to 0.908) ns, advance 0.409 ns
  sram pins fast DIN      448 pins: setup +5.397 ns, hold +0.107 ns

**Hold margin and the ECO.** Hold of the 16,416 endpoints within
0.4 ns of failing moved from the global route stage to the routed
extraction as given in the table below (``flow/hold_drift.py`` on the
stage reports of route-19).

=================  ==============  ==============  ==============  ==============  ================
stage to routed    median, fast    99%, fast       largest, fast   fell below 0.1  99%, slow
=================  ==============  ==============  ==============  ==============  ================
after the tree     -0.001 ns       +0.066 ns       +0.166 ns       58              +0.071 ns
global route       +0.003 ns       +0.045 ns       +0.087 ns       37              +0.023 ns
=================  ==============  ==============  ==============  ==============  ================

Hold is therefore repaired to the 0.1 ns margin at the tree and after
global routing, with no allowance, and the ECO repairs only the ends
that miss it. On route-19 the ECO's default repair padded ends that met
the margin as well: 1,073 cells for 48 ends that missed. Three ECO runs
on the routed route-19 database settled the new form:

======================================================  ==========  =================
ECO hold repair                                         hold cells  final hold, fast
======================================================  ==========  =================
default (release 1.1)                                   1,073       +0.110 ns
missed ends only                                        18          +0.068 ns
missed ends only, aimed 40 ps past the margin           5           +0.075 ns
as above, and the fast-corner round until the margin    15          +0.101 ns
======================================================  ==========  =================

Route-20's ECO added 67 hold cells. Sign-off read its hold at the fast
corner 5 ps below the flow's 0.101 ns (0.096 ns), so the ECO's margin
is raised to 0.11 ns for the next layout (``ECO_HOLD_MARGIN``).

**Spine.** The lane order of run spine-01 is in route-20: the spine's
overflow fell from 45 to 27 tracks against route-19.

3 Results
=========

The figures are sign-off's unless marked flow, and are given in the
table below against release 1.1.

==================================  ==============  ==============  ==============
figure                              route-18 (1.1)  route-19        route-20
==================================  ==============  ==============  ==============
setup slack, slow                   +0.154 ns       +0.229 ns       +0.274 ns
hold slack, fast                    +0.110 ns       +0.087 ns       +0.096 ns
hold slack, slow                    +0.272 ns       +0.285 ns       +0.266 ns
setup before the ECO, flow          -0.068 ns       +0.143 ns       +0.208 ns
shift setup, slow                   +6.610 ns       +6.293 ns       +7.464 ns
clock insertion, clk, slow          3.234 ns        2.123 ns        1.901 ns
clock insertion, ctl_clk, slow                      2.146 ns        1.897 ns
port register skew                  96 ps           104 ps          57 ps
power, workload                     75.28 mW        72.96 mW        72.89 mW
static IR drop                      1.19 mV         1.30 mV         1.30 mV
global route overflow               214 tracks      88 tracks       50 tracks
clock tree cells                    2,073           1,609           1,581
hold-delay cells                    3,656           2,150           911
repair buffers                      14,344          14,095          13,267
repair buffers above the floor      9,053           8,841           8,072
==================================  ==============  ==============  ==============

The overflow of each region (the account's regions) is given in the
table below, with the worst gcell edge in brackets.

================================  ==============  ==============  ==============
region                            route-18        route-19        route-20
================================  ==============  ==============  ==============
spine                             169 (3)         45 (2)          27 (2)
lane bands                        15 (2)          9 (1)           4 (2)
band under the cancelled buffers  27 (3)          32 (2)          14 (2)
north end of the channel          3 (1)           1 (1)           4 (1)
elsewhere                         0               1 (1)           1 (1)
================================  ==============  ==============  ==============

The power of each group on the workload against route-18, with the
account's estimate of each cut, is given in the table below.

=======================  ========  ========  ======  ======================================
group                    route-18  route-20  change  estimate (run account-01)
=======================  ========  ========  ======  ======================================
clock tree and gates     12.49 mW  11.16 mW  -1.33   0.07 mW for the trunk cells alone
flops                    32.63 mW  32.13 mW  -0.50   0.96 mW for the self-test gate
SRAMs                    11.00 mW  10.99 mW  -0.01
other logic              11.96 mW  12.11 mW  +0.15
repair buffers           6.40 mW   6.41 mW   +0.01   0.75 mW for selects and enables at the floor
hold-delay cells         0.75 mW   0.04 mW   -0.71   0.34 mW for 2,000 cells
total                    75.28 mW  72.89 mW  -2.39
=======================  ========  ========  ======  ======================================

The self-test controller's own figure fell from 0.80 mW to 0.15 mW
(0.65 mW against the estimate of 0.96 mW, which also counted its share
of the leaf cells). The shorter tree saved more than the estimate of
its trunk, since all 23 levels that it lost carried the clock.

4 Open
======

Global route still ends 50 tracks over: 27 in the spine, 14 at the east
end of tap memory 2 under the channel between the buffer columns, 4 at
the channel's north end. Repair buffers above the fanout floor are
8,072 against the target of 4,526 (run repair-01). The 5 and 7 lane
layouts were not built.
