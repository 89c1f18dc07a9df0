================================================
Runs route-21 to route-24: the release layout
================================================

1 What was run
==============

Each run rebuilt every stage at 8 threads with ``make eco`` from the
commit named in the table of section 3, and ``make stage-paths``; the
trials ran the same way at 4 threads in build folders of their own.
Route-23 ran the whole sign-off (``make signoff``) and ``make
check-views``. Route-24, the release layout, ran the sign-off checks
that give the record's figures, ``make check-views`` and ``make
account``; the whole sign-off of its layout is that of the release run
(``runs/release-1.2.rst``).

2 Causes and fixes
==================

**Buffer columns.** Route-20 overflowed 4 tracks at the north end of the
channel between the buffer columns and 14 at its south mouth beside tap
memory 2. With the columns 110 um apart instead of 90 um, a trial on the
route-20 flow ended with none at the north end and 4 at the mouth, while
the spine, which the change does not touch, went from 27 to 46 tracks.

**Clock root.** Route-21 clocked the flops at 2.75 ns at the slow
corner, against 1.9 ns in route-20: the tree builder had put an inv_4 at
the pin and a trunk of small cells. The tree builder alone on route-21's
placement reached the flops at 2.02 ns with an inv_16 named as root,
which the plan of the tree gives (specification, section 8.2).

**Spine height.** Route-22 ended global route 73 tracks over, 65 in the
spine, on horizontal edges where the columns of the streams that two
lanes share stand (x 820 and 940 to 1,010 um). The spine's flops now
cover 28% of its area instead of 33%, which makes it 269 um tall instead
of 228 um: route-23 ended 51 tracks over, 24 in the spine.

**Output port buffers.** Route-23's views read 79 output setup figures
at the slow corner 10 to 17 ps later than flat timing. Part of it was
the chip's 0.020 pF load on a buf_1 at the pin, on which the layout
tool's delay calculation and sign-off's differ by up to 10 ps (run
views-03). The output buffers are now buf_8.

**Trials not kept.** Buffer columns back at 90 um with the inverter root
ended 136 tracks over and missed setup by 0.077 ns before the ECO. The
layout tool told to keep the logic of the netlist (no rebuilt cones)
ended 274 tracks over.

3 Results
=========

The flow's figures of each run are given in the table below.

==============================  ========  ========  ========  ========  ========
figure                          route-20  route-21  route-22  route-23  route-24
==============================  ========  ========  ========  ========  ========
commit                          7345af1   3311403   3ebd72d   66439ee   3ca3492
setup before the ECO, slow      +0.208    +0.207    +0.161    +0.299    +0.315
hold after the ECO, fast        +0.101    +0.111    +0.110    +0.111    +0.111
clk insertion of the flops      1.905     2.754     1.930     2.013     2.172
global route overflow           50        57        73        51        71
spine / band / north end        27/14/4   46/4/0    65/1/0    24/23/0   29/39/0
tree cells                      1,581     1,561     1,558     1,595     1,650
hold-delay cells                911       1,166     1,565     1,228     1,287
repair buffers                  13,267    13,739    13,717    12,824    14,135
==============================  ========  ========  ========  ========  ========

Sign-off of route-23 passed every check but the record, which held
release 1.1's figures, and rtl (section 4), with setup slack of +0.373 ns,
hold slack of +0.105 ns at the fast corner and 73.0 mW on the workload.
Route-24's sign-off figures are given in the table below, against
release 1.1.

==================================  ==============  ==============
figure                              route-18 (1.1)  route-24
==================================  ==============  ==============
setup slack, slow                   +0.154 ns       +0.389 ns
hold slack, fast                    +0.110 ns       +0.105 ns
hold slack, slow                    +0.272 ns       +0.265 ns
shift setup, slow                   +6.610 ns       +6.858 ns
clock insertion, clk, slow          3.234 ns        2.169 ns
clock insertion, ctl_clk, slow                      2.138 ns
port register skew                  96 ps           97 ps
power, workload                     75.28 mW        73.95 mW
clock tree power                    12.49 mW        12.14 mW
static IR drop                      1.19 mV         1.73 mV
cell area, routed                   1,158,814 um2   1,130,854 um2
wire length                         4,192,700 um    4,123,080 um
==================================  ==============  ==============

``make account`` on route-24 gives the power on the workload by group
in the table below, against route-18 (run account-01) and route-20.

=======================  ========  ========  ========
group                    route-18  route-20  route-24
=======================  ========  ========  ========
clock tree and gates     12.49 mW  11.16 mW  12.14 mW
flops                    32.63 mW  32.13 mW  32.09 mW
SRAMs                    11.00 mW  10.99 mW  11.00 mW
other logic              11.96 mW  12.11 mW  12.06 mW
repair buffers           6.40 mW   6.41 mW   6.49 mW
hold-delay cells         0.75 mW   0.04 mW   0.11 mW
total                    75.28 mW  72.89 mW  73.95 mW
=======================  ========  ========  ========

The clock tree of route-24 has 1,650 cells and a trunk of four large
inverters, against 1,581 cells and three smaller cells in route-20, and
draws 1.0 mW more. Its repair buffers by class are given in the table
below, against route-18.

=============================  ======================  ======================
class                          route-18 buffers/above  route-24 buffers/above
=============================  ======================  ======================
window sample nets             743 / 743               631 / 631
tap read data                  323 / 323               289 / 289
selects and enables            3,697 / 1,518           3,448 / 1,319
resets                         1,679 / 501             1,823 / 644
port nets                      2,044 / 578             2,097 / 620
long wires cut for transition  4,811 / 4,811           4,846 / 4,846
other                          1,047 / 579             1,001 / 570
total                          14,344 / 9,053          14,135 / 8,919
=============================  ======================  ======================

4 Sign-off's rtl check
======================

Sign-off's rtl check failed on the final netlists of route-19, route-23
and route-24 with the same counts::

  FAIL  rtl          4 of 6 items passed
          fail registers: 757 of 4272 registers' next states differ from the RTL: g_lane[0].u_lane.acc_chip_b_q, ...
          fail macros: 18 of 2066 macro inputs differ from the RTL: g_tap[2].u_tap_memory.u_sram_1p.u_sram/A_ADDR[0], ...
          note: 4637 registers of the RTL have no partner: nb_attr_q[70], nb_attr_q[71], ...
          note: 4637 registers of the final netlist have no partner: cancel_stage_q[0][0], cancel_stage_q[0][10], ...

On these three netlists the check read the RTL a second time in an
optimised form (a folder ``read_slang-optimised`` beside its proof),
which the passing runs lack. That read names registers after the nets
they drive (``cancel_window[...]`` for ``u_sample_window.cancel_window_q``,
``accums[...]``) or by flat array index (``nb_attr_q[70]`` for
``nb_attr_q[3][...]``), while the final netlist keeps the RTL's register
names. Every register that differs lies behind the unpaired ones. The
same RTL on the layout of trial a2 of run repair-01 passed the check, 7
of 7 items, with 285 of 29,184 points resting on random cycles. On every
one of these layouts sign-off's equiv check proved the final netlist
equal to the synthesized one, and the project's equivalence job proved
the synthesized netlist equal to the RTL (EQUIVALENT, exit 0), so the
failure is put on the pending list with a reason that starts with
``tool:``, and those two proofs stand in for it.

5 Open
======

Global route overflow stays above zero: 50 to 73 tracks over these
layouts, which move by that much with changes that touch neither the
spine nor the channel. Repair buffers above the fanout floor stay far
above the target (run repair-01). ``make check-views`` on route-24 found 2 of the 414 figures of the slow view over the 10 ps tolerance, the output setup of ``m_sym_i[5]`` (+12.5 ps) and ``s_samp_ready`` (+10.8 ps), both pessimistic, and none of the fast view; route-23 had 79 over at the slow corner.
