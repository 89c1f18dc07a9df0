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
session times each input of a gate alone, as sign-off does. With the
layout tool's default, which times inputs that carry one signal as
switching together, the early arcs of the symbol outputs came out up to
74 ps short (run views-02). The mode files read the port budget
procedures of the sign-off command (``/opt/signoff/sdc.tcl``), since the
block's port budgets count from the mean clock arrival at its registers.

1.2 Timing the block at the chip
--------------------------------

The views are meant for propagated clocks. With ideal clocks, the timer
moves the block's clock pin earlier by the clock tree delay that the view
gives, as if the chip's tree were already balanced to the block's
registers. The insertion delays of the views of the release layout (run
route-24) at a clock slew of 0.097 ns are listed in the table below. The
early figure of ``clk`` is that of the SRAM clock pins, which are clocked
about 1.0 ns before the flops (section 3); section 3 gives the release
layout's clock arrival at the port registers.

===========  ======  ===========  ==========
clock        corner  early ns     late ns
===========  ======  ===========  ==========
``clk``      slow    0.954        2.138
``ctl_clk``  slow    2.142        2.186
``clk``      fast    0.460        1.044
``ctl_clk``  fast    0.937        0.980
===========  ======  ===========  ==========

The setup and hold checks of a view already hold the block's 5% derates,
but its clock-to-output delays do not. The chip's own 5% cell derate
must therefore reach the ``eqic`` instance, and an instance derate of 1
on it would make every clock-to-output 5% optimistic. The setup
uncertainty of the constraints is held in the minimum period of each
clock pin and in no other arc, and the source latency window of
``ctl_clk`` is in none. The chip adds its own uncertainty and window.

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
left open, on a slow view with one input's setup 50 ps late and on one
with it 50 ps early, which it names pessimistic and optimistic, and on a
sign-off table with one slack 5 ps off. Run views-01 and the record of
each release give the figures and the ports over the tolerance. Release
1.1 has 47 of 828 over (``runs/release-1.1.rst``, section 3). With each
gate input timed alone, the views of the same layout have 9 over (run
views-02).

1.4 Sample inputs with long port wires
--------------------------------------

A Liberty pin holds one capacitance, and the arcs of a view start from an
ideal edge at the pin, so a view cannot state the resistance between a
pin and its first cell. In the release 1.1 layout 37 of the 64
``s_samp_data`` pins have their first cell more than 300 um away. Read
back with the constraints' driver at the pin, the views give these
inputs up to 12.2 ps more setup than flat timing and up to 10.1 ps less
hold at the slow corner (``s_samp_data[28]``, ``[42]`` and ``[50]``), and
up to 8.7 ps less hold at the fast corner. A chip that times the sample
port through the views must keep 11 ps of its hold margin on these
inputs, or time the port flat with the hand-off netlist and SPEF, which
agree with sign-off.

1.5 Release 1.3
---------------

Release 1.3 adds one bit to the register map, ``STATUS`` bit 6
(``INPUT_STALLED``), which the interface description specifies in
section 2.1. The bit is carried by release 1.3 and later, and release
1.2 reads it as zero. Release 1.3 changes only the metal layers of
release 1.2. The outline, the pins and the pin file are unchanged, so
the block keeps its place and its connections at the top. The GDS,
netlist, parasitics and timing views change with the metal layers, and
the chip must take them from release 1.3. The figures of this document
are those of the runs that it names.

1.6 Release 1.4
---------------

Release 1.4 has the function of release 1.3 and is built again from the
RTL: it stops clocking registers that do not load, with 167 clock gates
(specification, section 8.4). The outline, the pins and the pin file
are unchanged, so the block keeps its place and its connections at the
top, but every layer of the layout and every view changes, and the chip
must take the GDS, LEF, netlist, parasitics and timing views from
release 1.4. The clock insertion delays are given in section 3 and the
power in section 5. The figures of this document are those of the runs
that it names.

The timing views of release 1.4 read back worse than those of release
1.3 (run release-1.4, ``make check-views``). The slow view gives 215 of
its 414 port figures more than 10 ps from flat timing of the same
layout and parasitics: the worst 20.7 ps pessimistic at ``m_sym_q[5]``
output setup, and 106 optimistic by up to 12.9 ps (32 output holds of
the symbol and scan outputs, 74 input setups); the fast view gives 36,
none optimistic, the worst 11.8 ps. Nearly all of each difference comes from the view writer,
about 1 ps from the extraction, and the cause was not found. Release 1.3
had 2 of 828, both pessimistic. The hand-off netlist and SPEF agree with
sign-off at every endpoint, so a chip that times the block flat with
them is exact; a chip that times it through the views must keep 21 ps of
margin at the block's ports.

1.7 Release 1.5
---------------

Release 1.5 mends three faults of release 1.4 at the ports and is built
again from the RTL. A START written while the datapath is stopping is
answered only once it has started the run, so the control port can stay
busy for up to the running frame and 24 cycles after a STOP's response.
A symbol offered when a STOP acts stays on the symbol port, valid and
unchanged, until the sink takes it, and is the first symbol of the next
run if it has not been taken by then. ``m_sym_valid`` falls at the edge
at which the datapath reset acts, on a path that the timing covers
(interface description, sections 1, 3 and 5). The outline, the pins and
the pin file are unchanged, but every layer of the layout and every view
changes, and the chip must take the GDS, LEF, netlist, parasitics and
timing views from release 1.5.

The timing views of release 1.5 read back better than those of release
1.4 but still not within 10 ps everywhere (run release-1.5, ``make
check-views``). The slow view gives 59 of its 414 port figures more than
10 ps from flat timing of the same layout and parasitics: the worst
20.1 ps pessimistic at ``m_sym_i[6]`` output setup, and 18 optimistic by
up to 10.8 ps (the output holds of the symbol port and the setup of
``m_sym_ready``); the fast view gives 1, pessimistic by 10.0 ps at
``m_sym_valid`` output setup. As for release 1.4, a chip that times the
block flat with the hand-off netlist and SPEF is exact, and one that
times it through the views must keep 21 ps of margin at the block's
ports.

1.8 Release 1.6
---------------

Release 1.6 changes the order in which the despreader's transform takes
blocks, so that seven lanes keep 46 cycles a frame at every phase of the
neighbor blocks. Nothing changes at the ports at six lanes: the frame
rate, the symbol order and the symbol latency bound of ``168 + k`` are
those of release 1.5; at seven lanes the bound is ``174 + k``
(interface description, section 1.1). The outline, the pins and the pin
file are unchanged, but every layer of the layout and every view
changes, and the chip must take the GDS, LEF, netlist, parasitics and
timing views from release 1.6, and the clock insertion delays below.
The figures of this document are those of release 1.6 unless a run is
named.

The slow timing view of release 1.6 gives 184 of its 414 port figures
more than 10 ps from flat timing of the same layout and parasitics: the
worst 19.3 ps pessimistic at ``m_sym_valid`` output setup, and 78
optimistic by up to 11.4 ps (65 of them setups of the sample port, 5 of
scan inputs and 8 output holds of the symbol and scan ports). The fast
view gives none (run route-29, ``make check-views``). A chip that times
the block flat with the hand-off netlist and SPEF is exact, and one that
times it through the views must keep 21 ps of margin at the block's
ports.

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
layout (sign-off's figures of run release-1.6, with its derates; the
chip's tree must deliver the block's clock pins in step with its own
registers by these insertion delays).

===========  ===========  ===========  ===========
clock        slow         typical      fast
===========  ===========  ===========  ===========
``clk``      2.194 ns     1.420 ns     0.980 ns
``ctl_clk``  2.237 ns     1.420 ns     0.952 ns
===========  ===========  ===========  ===========

Sign-off reads the port register skew of ``clk`` at 125 ps at the slow
corner (99 ps in release 1.5, 84 ps in release 1.4, 97 ps in release
1.2), and the block's own clock check 83 ps. The insertion delays are
0.13 ns shorter at the slow corner than in release 1.5 (2.323 ns on
``clk``) and about as long as in releases 1.2 and 1.3 (2.169 ns),
with a clock gate in the tree between the trunk and most flops, and
1.04 ns shorter than in release 1.1 (3.234 ns), whose trunk had nine
cells (specification, section 8.2). A chip that balanced its tree to
the figures of an earlier release must take these.

The SRAMs are clocked about 1.0 ns before the flops at the slow corner
and 0.42 ns at the fast corner (``make sram-timing``, run route-24). The
views' minimum clock tree path of ``clk`` is therefore that of the SRAM
clock pins, and their maximum that of the flops; the chip balances its
registers against the flops' figure, which the table above gives.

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
route-24 (release 1.2) measured 0.14% (1.73 mV) inside the block, fed
at all its TopMetal1 pin shapes (31 for VDD, 27 for VSS), which leaves
almost all of the 3% to the chip's grid. Fed from sparse bumps the drop
is higher (run grid-01).

The power on the workload (the testbench's sustained run, 488 us at
137.5 MHz) is 52.0 mW at the typical corner: 7.0 mW in the clock trees
and gates, 17.1 mW in the flops and 10.5 mW in the SRAMs, with the
self-test idle (run release-1.6). The supply current is about 43 mA at
1.2 V. Release 1.5 drew 54.2 mW, release 1.4 51.5 mW and release 1.3
73.9 mW (62 mA). The charge and decoupling figures below are those of
release 1.1's activity, which drew more, so they bound release 1.6's.

Most of a cycle's charge is drawn in the half cycle after each rising
``clk`` edge: 340 pC, which is 112 pC more than the average current
brings in that time. The block holds 2.93 nF between VDD and VSS to give
that charge out, as the table below lists (specification, section 8.3,
run route-18).

=======================================  ==========
decoupling inside the block              capacitance
=======================================  ==========
decap cells (58,481)                     1.94 nF
idle cells and wires                     0.80 nF
SRAMs, n-well junction and grid          0.19 nF
total                                    2.93 nF
=======================================  ==========

With the supply delivering the average current steadily at the
TopMetal1 pins, the block's supply droops by about 38 mV (3.2%) after
each edge, an estimate at the typical corner on the workload's
activity. The block is signed off at 1.08 V, so the cycle average of
the supply at its pins must stay at 1.12 V or more, which is 1.08 V plus
this droop and the block's static drop of 1.2 mV. The chip's own droop,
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
0 to 6   ``clk``      1,221 or 1,222 each (8,549)
7        ``ctl_clk``  351
=======  ===========  =====

The 26 flops of the reset and event synchronizers and the 64 spare
flops are not on a chain.
The shift mode is timed at 20 MHz on both clocks (50 ns), with
``scan_en`` and ``scan_mode`` held high; its setup slack is +4.939 ns at
the slow corner (run release-1.6), on the path from ``rst_n`` through
the datapath reset synchronizer's scan bypass to ``m_sym_valid``. ``scan_en`` high opens every clock
gate, so every flop on a chain is clocked at each shift edge. ``scan_in[0:6]`` and ``scan_out[0:6]`` are timed
against ``clk`` and ``scan_in[7]``, ``scan_out[7]`` against ``ctl_clk``,
with the budgets of the sample port in functional mode.

The seven SRAM arrays are tested by the block's memory self-test
(specification, section 6.1), which runs March C- on a checkerboard and a
solid background through the macros' BIST ports at the full ``clk`` rate
and takes 5,192 cycles (37.8 us at 137.5 MHz). The chip starts it with
``CTRL`` TEST while the datapath is stopped and polls ``TEST_STATUS``
until ``DONE`` is set, as the interface description, section 2.3, gives.
``FAIL`` and ``MEMORY_FAIL`` give the verdict of each memory, and
``TEST_FAIL`` locates the first failing read. The test leaves every tap
at zero and the chip buffers empty, so the taps are loaded after it. Scan
does not reach the arrays: in ``scan_mode`` the functional and BIST
enables are held off, so the paths through the arrays are covered by the
self-test and not by the chains. The self-test flops are on the chains.

7 Pins
======

The pin file of the hand-off (``eqic.pins``) gives the edge, order,
layer and position of every pin. The order is that of section 2: the
sample bus and then the symbol bus on the north edge, west to east, in
the receive spine's order; the control port, clocks and resets on the
west edge; the scan ports on the south edge.

8 Spare cells
=============

The block holds 64 groups of spare cells for changes of the metal layers
alone. Each group holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2``, one
``sg13g2_dfrbp_1`` and two ``sg13g2_tielo``. Every input is tied low and
every output is open, and the flop is held in reset by its tied
``RESET_B`` while its clock pin is on the clock tree of the clock that
the table gives. The specification derives their number and places in
section 10.

A cell is named ``spare_NN_KIND`` for group ``NN``, with the kinds
``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``mux2``, ``buf``, ``flop``, ``tie_0`` and ``tie_1``. The tie nets are
``spare_NN_tie_0_net`` (the inverters, NAND2 gates, buffer and flop ``D``)
and ``spare_NN_tie_1_net`` (the NOR2 gates, the mux and flop ``RESET_B``).
Every spare cell is FIRM, and every one but the flop is dont_touch.

8.1 Groups
----------

The table below gives each group's unit, clock and bounding box in um.
It is generated by ``make spare-table`` (``flow/spare_table.py``) from
the final DEF and the record that the spare script writes at placement,
and is written again for each release.

.. spare table start

.. Generated by flow/spare_table.py from the DEF of run route-24 (eco/6_final.def) and the spare record; do not edit.

============  ===============  ===========  =======  =======  =======  =======
group         unit             clock        x0 um    y0 um    x1 um    y1 um
============  ===============  ===========  =======  =======  =======  =======
``spare_00``  control          ``clk``      72.48    491.40   93.12    498.96
``spare_01``  control          ``ctl_clk``  254.88   544.32   275.52   551.88
``spare_02``  control          ``clk``      82.08    676.62   102.72   684.18
``spare_03``  control          ``clk``      293.28   672.84   313.92   680.40
``spare_04``  control          ``clk``      442.08   544.32   462.72   551.88
``spare_05``  control          ``clk``      437.28   782.46   457.92   790.02
``spare_06``  control          ``clk``      576.48   691.74   597.12   699.30
``spare_07``  control          ``clk``      1502.88  786.24   1523.52  793.80
``spare_08``  frame sequencer  ``clk``      1123.68  268.38   1144.32  275.94
``spare_09``  frame sequencer  ``clk``      1560.48  544.32   1581.12  551.88
``spare_10``  despreader       ``clk``      149.28   816.48   169.92   824.04
``spare_11``  despreader       ``clk``      163.68   952.56   184.32   960.12
``spare_12``  despreader       ``clk``      178.08   1054.62  198.72   1062.18
``spare_13``  despreader       ``clk``      211.68   1171.80  232.32   1179.36
``spare_14``  despreader       ``clk``      346.08   963.90   366.72   971.46
``spare_15``  despreader       ``clk``      346.08   1156.68  366.72   1164.24
``spare_16``  despreader       ``clk``      456.48   1103.76  477.12   1111.32
``spare_17``  despreader       ``clk``      931.68   1205.82  952.32   1213.38
``spare_18``  despreader       ``clk``      1310.88  1179.36  1331.52  1186.92
``spare_19``  tap service      ``clk``      658.08   544.32   678.72   551.88
``spare_20``  tap service      ``clk``      840.48   544.32   861.12   551.88
``spare_21``  lms error        ``clk``      1675.68  544.32   1696.32  551.88
``spare_22``  lane reduce      ``clk``      1541.28  589.68   1561.92  597.24
``spare_23``  lane reduce      ``clk``      1598.88  687.96   1619.52  695.52
``spare_24``  symbol fifo      ``clk``      1526.88  1198.26  1547.52  1205.82
``spare_25``  symbol fifo      ``clk``      1766.88  1205.82  1787.52  1213.38
``spare_26``  sample port      ``clk``      691.68   1179.36  712.32   1186.92
``spare_27``  sample port      ``clk``      1104.48  544.32   1125.12  551.88
``spare_28``  code generators  ``clk``      187.68   412.02   208.32   419.58
``spare_29``  cancel unit      ``clk``      1445.28  839.16   1465.92  846.72
``spare_30``  lane 0           ``clk``      350.88   158.76   371.52   166.32
``spare_31``  lane 0           ``clk``      590.88   196.56   611.52   204.12
``spare_32``  lane 1           ``clk``      821.28   200.34   841.92   207.90
``spare_33``  lane 1           ``clk``      802.08   226.80   822.72   234.36
``spare_34``  lane 2           ``clk``      1171.68  120.96   1192.32  128.52
``spare_35``  lane 2           ``clk``      1219.68  223.02   1240.32  230.58
``spare_36``  lane 3           ``clk``      1565.28  128.52   1585.92  136.08
``spare_37``  lane 3           ``clk``      1565.28  234.36   1585.92  241.92
``spare_38``  lane 4           ``clk``      758.88   635.04   779.52   642.60
``spare_39``  lane 4           ``clk``      902.88   567.00   923.52   574.56
``spare_40``  lane 5           ``clk``      1094.88  657.72   1115.52  665.28
``spare_41``  lane 5           ``clk``      1234.08  627.48   1254.72  635.04
``spare_42``  memory test      ``clk``      389.28   699.30   409.92   706.86
``spare_43``  raw buffer 0     ``clk``      701.28   1198.26  721.92   1205.82
``spare_44``  raw buffer 0     ``clk``      917.28   1179.36  937.92   1186.92
``spare_45``  raw buffer 0     ``clk``      1176.48  1179.36  1197.12  1186.92
``spare_46``  raw buffer 1     ``clk``      1493.28  839.16   1513.92  846.72
``spare_47``  raw buffer 1     ``clk``      1613.28  839.16   1633.92  846.72
``spare_48``  raw buffer 1     ``clk``      1829.28  839.16   1849.92  846.72
``spare_49``  cancel buffer 0  ``clk``      586.08   805.14   606.72   812.70
``spare_50``  cancel buffer 0  ``clk``      1003.68  718.20   1024.32  725.76
``spare_51``  cancel buffer 0  ``clk``      1094.88  718.20   1115.52  725.76
``spare_52``  cancel buffer 1  ``clk``      1474.08  767.34   1494.72  774.90
``spare_53``  cancel buffer 1  ``clk``      1627.68  820.26   1648.32  827.82
``spare_54``  cancel buffer 1  ``clk``      1752.48  839.16   1773.12  846.72
``spare_55``  tap memory 0     ``clk``      350.88   113.40   371.52   120.96
``spare_56``  tap memory 0     ``clk``      590.88   226.80   611.52   234.36
``spare_57``  tap memory 0     ``clk``      739.68   102.06   760.32   109.62
``spare_58``  tap memory 1     ``clk``      1080.48  102.06   1101.12  109.62
``spare_59``  tap memory 1     ``clk``      1426.08  102.06   1446.72  109.62
``spare_60``  tap memory 1     ``clk``      1810.08  102.06   1830.72  109.62
``spare_61``  tap memory 2     ``clk``      749.28   718.20   769.92   725.76
``spare_62``  tap memory 2     ``clk``      1003.68  699.30   1024.32  706.86
``spare_63``  tap memory 2     ``clk``      1397.28  718.20   1417.92  725.76
============  ===============  ===========  =======  =======  =======  =======

.. spare table end

8.2 Spares used by release 1.3
------------------------------

Release 1.3 uses 38 spare cells in the nine groups of the table below,
for ``STATUS`` bit 6 (specification, section 5.1). Every other group
keeps its eleven cells tied and open. A used flop is clocked as the
table of section 8.1 gives and is on a scan chain of its clock.

.. spare use start

.. Generated by eco/count_patch.py from eco/patch.tsv and the start DEF of run release-1.3; do not edit.

============  =============================================  ======================================
group         used by release 1.3                            left
============  =============================================  ======================================
``spare_01``  2 inv, 2 nand2, 2 nor2, 1 mux2, 1 buf, 1 flop  none
``spare_02``  1 buf                                          2 inv, 2 nand2, 2 nor2, 1 mux2, 1 flop
``spare_03``  2 inv, 2 nand2, 2 nor2, 1 buf                  1 mux2, 1 flop
``spare_05``  1 inv, 1 buf                                   1 inv, 2 nand2, 2 nor2, 1 mux2, 1 flop
``spare_14``  1 inv, 1 buf                                   1 inv, 2 nand2, 2 nor2, 1 mux2, 1 flop
``spare_16``  1 inv, 1 buf                                   1 inv, 2 nand2, 2 nor2, 1 mux2, 1 flop
``spare_17``  1 inv, 2 nand2, 2 nor2, 1 mux2, 1 buf, 1 flop  1 inv
``spare_43``  2 inv, 1 buf                                   2 nand2, 2 nor2, 1 mux2, 1 flop
``spare_44``  2 inv, 2 nor2                                  2 nand2, 1 mux2, 1 buf, 1 flop
============  =============================================  ======================================

.. spare use end

8.3 Using a spare cell
----------------------

A fix is drawn on the final database of the base layout, in a flow
variant of its own, so that the base layout stays as make rebuilds it.
The steps in OpenROAD's commands are:

1. Find the spares by name, with ``get_cells spare_*_nand2_*`` in the
   timer or ``[ord::get_db_block] findInst spare_07_nand2_0`` in the
   database, and take the nearest group that has a free cell of the kind
   wanted. A spare is free while its inputs are on its group's tie nets
   and its output is open.
2. Lift dont_touch from the spare and from the tie net that it leaves
   (``$inst setDoNotTouch 0``, ``$net setDoNotTouch 0``). The database
   refuses to disconnect a pin of a dont_touch instance (ODB-0370) and a
   pin from a dont_touch net (ODB-0372).
3. Start an incremental global route with ``global_route
   -start_incremental``.
4. Disconnect each input that the fix uses from the tie net
   (``$iterm disconnect``) and connect it, and the output, to the nets of
   the fix (``$iterm connect $net``). A spare flop keeps its clock pin,
   and its ``D`` and ``RESET_B`` move to the data and to the reset of its
   domain. Unused inputs of a used cell stay tied, and a tie cell that
   loses every load stays in place with its net.
5. Destroy the wires of every touched net (``odb::dbWire_destroy``), end
   the global route with ``global_route -end_incremental``, and route
   with ``detailed_route``.
6. Set dont_touch on the spares and tie nets again and write the result as
   ``6_1_fill.odb`` with its SDC in the new flow variant, from which
   ``make do-6_report do-gds`` writes the final reports and the GDS.

No cell is added, moved or resized and no placement step runs, so the
base layers, fill included, stay as they are. The detailed router can
also reroute wires of nets next to the touched ones, so any metal or via
layer may change. The sign-off run of the variant must then pass as for
the base layout.

Steps 1 to 5 were tried once on the final layout of run spares-01, with
a spare buffer put into a net of the lane reduction: the database
refused both disconnections until dont_touch was lifted, the detailed
router ended with no violation and no antenna fault, and none of the
147,420 instances changed place, orientation, cell or status. The
variant was neither timed nor signed off.
