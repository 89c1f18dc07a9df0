==========================================================
EQIC integration notes
==========================================================

1 Hand-off views
================

The block is delivered as one flat hard macro. The views that the
modem top receives are listed in the table below. ``make handoff``
builds them from the final database of the ECO stage into
``build/flow/handoff/``.

==================  =========================================================
view                content
==================  =========================================================
GDS                 ``eqic.gds``, cells and SRAMs merged, pins on their layers
LEF                 ``eqic.lef``, abstract with pins on their layers and an
                    obstruction over the whole block on Metal1 to TopMetal1
Liberty             ``eqic_slow.lib`` and ``eqic_fast.lib``, functional
                    mode, one corner each
netlist             ``eqic.v``, the final netlist with scan
SPEF                ``eqic_slow.spef`` and ``eqic_fast.spef``, one extraction
                    for each corner
SDC                 ``constraints/func.sdc`` and ``constraints/shift.sdc``,
                    which both read ``constraints/common.sdc``
pin file            ``eqic.pins``, edge, order, layer and position of every pin
==================  =========================================================

1.1 Parasitics and timing views
-------------------------------

Each SPEF comes from an extraction of its own with that corner's rules,
the files that ``EQIC_RULES_SLOW`` and ``EQIC_RULES_FAST`` name and that
the routed design is extracted with, so resistance and capacitance both
follow the corner. ``make handoff`` stops when either is not set. The
extraction reads the final DEF with the technology LEF and runs in
OpenROAD, as sign-off's does. The layout tool's own extraction with the
same rules gave the median net 6% and the median clock net 9% more
capacitance than sign-off's, and no single factor on the rules closes
that (run views-01).

Each Liberty view is written in a session that loads only its own
corner, because a session with both corners gives the fast view the
slow clock-to-output delays. Its constraints leave out the port driver
(``sg13g2_buf_2``), because the chip's own cells drive these ports. The
mode files read the port budget procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), since the block's port budgets count from
the mean clock arrival at its registers.

1.2 Timing the block at the chip
--------------------------------

The views are meant for propagated clocks. With ideal clocks, the timer
moves the block's clock pin earlier by the clock tree delay that the view
gives, as if the chip's tree were already balanced to the block's
registers. The insertion delays of the views of run views-01 (on the
route-07 layout) at a clock slew of 0.097 ns are listed in the table
below; section 3 gives the release layout's clock arrival.

===========  ======  ===========  ==========
clock        corner  early ns     late ns
===========  ======  ===========  ==========
``clk``      slow    2.226        2.560
``ctl_clk``  slow    2.359        2.390
``clk``      fast    0.944        1.082
``ctl_clk``  fast    1.017        1.047
===========  ======  ===========  ==========

The setup and hold checks of a view already hold the block's 5% derates,
but its clock-to-output delays do not. The chip's own 5% cell derate
must therefore reach the ``eqic`` instance, and an instance derate of 1
on it would make every clock-to-output 5% optimistic. Clock uncertainty
and the source latency window of ``ctl_clk`` are not in the views either,
and the chip adds its own.

1.3 Read-back check
-------------------

``make check-views`` reads the views back as the chip would. The
abstract is read with the technology LEF in the layout tool and held to
the final DEF: the outline, every signal pin on its layer at its place,
the supply pins, an obstruction on every layer in use and nothing on
TopMetal2. Each Liberty view is placed once in a chip of the block's own
ports, read with the LEF, and timed in OpenROAD. For every port the
setup and hold at an input and the clock-to-output of an output are
compared with flat timing of the same corner on the layout and
parasitics of a sign-off run. Both sessions time from ideal edges at the
clock ports, with propagated trees inside, the driver and load of the
constraints, and no uncertainty or ``ctl_clk`` latency window. The flat
session must first give sign-off's own slack at every endpoint, to
0.001 ns.

The tolerance is 10 ps, a fifth of the 50 ps hold uncertainty of the
constraints, so that an error of the views stays well inside the margin
that the chip keeps for hold. ``make check-views-bad`` shows that the
check fails on an abstract with a pin on the wrong layer and a layer
left open, on a slow view with one input's setup 50 ps late, and on a
sign-off table with one slack 5 ps off. Run views-01 gives the figures
and the ports over the tolerance.

2 Placement at the top
======================

The sample and symbol buses land on the north edge in the receive
spine's order: antenna 0 before antenna 1, early phase before late, I
before Q, MSB first, handshakes last, with the sample bus west of the
symbol bus. The front end and the HS-DSCH demapper must sit north of the
block. The control port, clocks and resets are on the west edge and the
scan ports on the south edge.

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. TopMetal2 is left to the chip. The supply pins are the
TopMetal1 straps, which the chip feeds from TopMetal2.

3 Clocks
========

``clk`` and ``ctl_clk`` come from one source. ``ctl_clk`` is divided by
two outside the block and must rise with every other rising edge of
``clk``. The block times the paths between them as synchronous at one
``clk`` period. The SDC gives ``ctl_clk`` a source latency of -150 ps
to +150 ps against ``clk`` for the divider outside, and the chip must
keep the divider's output within that window at both corners. Inside
the block the ``ctl_clk`` root is padded with delay cells to the
insertion delay of ``clk`` at the crossing registers.

The mean clock arrival at the port registers, which the port budgets of
the constraints count from, is given in the table below for the release
layout (sign-off's figures of run route-16, with its derates; the chip's
tree must deliver the block's clock pins in step with its own registers
by these insertion delays).

===========  ===========  ===========  ===========
clock        slow         typical      fast
===========  ===========  ===========  ===========
``clk``      2.828 ns     1.760 ns     1.173 ns
``ctl_clk``  2.934 ns     1.850 ns     1.256 ns
===========  ===========  ===========  ===========

The project's clock check of the same layout, without derates or source
latency, gives a spread of the port registers of -0.026 to +0.043 ns
about the mean on ``clk`` and -0.009 to +0.005 ns on ``ctl_clk`` at the
slow corner (window 0.300 ns), and a difference of the two trees at the
crossing registers of 0.053 ns (limit 0.150 ns). Sign-off reads the
port register skew at 121 ps against its limit of 300 ps.

4 Resets
========

``rst_n`` resets the datapath and ``ctl_rst_n`` the control side. Both
are active low and may change at any time, and a two-flop synchronizer
inside the block samples each for assertion as well as release. A reset
therefore acts at the second or third edge of its own clock after the
pin falls, and only while that clock runs. Each pin must be held low for
at least four cycles of its clock (eight ``clk`` cycles for
``ctl_rst_n``), and the clocks must run from before the first reset.
Either reset can be asserted alone. After ``rst_n`` ends, the datapath
clears its tap memories for 64 ``clk`` cycles and then waits for a START
command. Both pins are timed by a maximum delay of one ``clk`` period to
their synchronizers, with no hold check.

5 Power
=======

The block's static IR drop stays within 3% of the supply on each rail
when it is fed at its TopMetal1 pins. The chip's own grid drop adds to
this figure, so the limit is shared between the two levels. Run
route-16 measured 0.08% (1.00 mV) inside the block, fed at all its
TopMetal1 pin shapes (31 for VDD, 27 for VSS), which leaves almost all
of the 3% to the chip's grid. The leakage of the decap cells raises it
to 0.10% (1.14 mV) in run decap-01. Fed from sparse bumps the drop is
higher (run grid-01).

The power on the workload (the testbench's sustained run, 488 us at
137.5 MHz) is 72.4 mW at the typical corner: 11.1 mW in the clock trees
and 10.6 mW in the SRAMs (run route-16). The supply current is about
60 mA at 1.2 V.

Most of a cycle's charge is drawn in the half cycle after each rising
``clk`` edge: 330 pC, which is 110 pC more than the average current
brings in that time. The block holds 2.98 nF between VDD and VSS to give
that charge out, as the table below lists (specification, section 8.3).

=======================================  ==========
decoupling inside the block              capacitance
=======================================  ==========
decap cells (60,752)                     2.02 nF
idle cells and wires                     0.78 nF
SRAMs, n-well junction and grid          0.19 nF
total                                    2.98 nF
=======================================  ==========

With the supply delivering the average current steadily at the
TopMetal1 pins, the block's supply droops by about 37 mV (3.1%) after
each edge, an estimate at the typical corner on the workload's
activity. The block is signed off at 1.08 V, so the cycle average of
the supply at its pins must stay at 1.12 V or more, which is 1.08 V plus
this droop and the block's static drop of 1.1 mV. The chip's own droop,
its regulation and any resonance of the package with the chip's
capacitance near 137.5 MHz come on top and are the chip's to bound.

6 Scan and the SRAMs
====================

Full scan uses eight chains. ``scan_mode`` high bypasses the reset
synchronizers and holds the SRAM enables off; ``scan_en`` high shifts.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The chains of
the release layout are given in the table below; the project's scan
check traced every chain and shifted a random pattern through all of
them in simulation with no wrong bit.

=======  ===========  =====
chain    clock        flops
=======  ===========  =====
0 to 6   ``clk``      1,200 or 1,201 each (8,404)
7        ``ctl_clk``  311
=======  ===========  =====

The 26 flops of the reset and event synchronizers are not on a chain.
The shift mode is timed at 20 MHz on both clocks (50 ns), with
``scan_en`` and ``scan_mode`` held high; its setup slack is +6.438 ns at
the slow corner (run route-16). ``scan_in[0:6]`` and ``scan_out[0:6]`` are timed
against ``clk`` and ``scan_in[7]``, ``scan_out[7]`` against ``ctl_clk``,
with the budgets of the sample port in functional mode.

The SRAMs are not tested by the block. Their BIST pins are tied off
inside it, their bit masks are tied high, and scan does not reach their
arrays: in ``scan_mode`` their enables are held off, so neither the
arrays nor the paths through them are covered by the chains, and the
block offers no other access to them. A test of the seven SRAM arrays
needs a BIST controller or test access that this release does not have.

7 Pins
======

The pin file of the hand-off (``eqic.pins``) gives the edge, order,
layer and position of every pin. The order is that of section 2: the
sample bus and then the symbol bus on the north edge, west to east, in
the receive spine's order; the control port, clocks and resets on the
west edge; the scan ports on the south edge.
