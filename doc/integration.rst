==========================================================
EQIC integration notes
==========================================================

1 Hand-off views
================

The block is delivered as one flat hard macro. The views that the
modem top receives are listed in the table below. ``make handoff``
builds them from the routed database into ``build/handoff/``.

==================  =========================================================
view                content
==================  =========================================================
GDS                 ``eqic.gds``, cells and SRAMs merged, pins on their layers
LEF                 ``eqic.lef``, abstract with pins and obstructions
Liberty             ``eqic_slow.lib`` and ``eqic_fast.lib``, one corner each
netlist             ``eqic.v``, the final netlist with scan
SPEF                ``eqic_slow.spef`` and ``eqic_fast.spef``
SDC                 ``func.sdc`` and ``shift.sdc``, the constraints by mode
pin file            ``eqic.pins``, edge, order and layer of every pin
==================  =========================================================

Each timing view is written in a session that loads only its own corner,
because a session with both corners gives the fast view the slow
clock-to-output delays.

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
insertion delay of ``clk`` at the crossing registers. Run route-06
gives a mean arrival at the port registers of 2.68 ns for ``clk`` and
2.49 ns for ``ctl_clk`` at the slow corner.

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
command.

5 Power
=======

The block's static IR drop stays within 3% of the supply on each rail
when it is fed at its TopMetal1 pins. The chip's own grid drop adds to
this figure, so the limit is shared between the two levels. Run route-06
measured 0.12% (1.45 mV) inside the block at 73.1 mW, which leaves
almost all of the 3% to the chip's grid.
