==========================================================
Run route-28: the layout of the mended ports
==========================================================

Run route-28 is the layout of release 1.5, whose RTL mends three faults
at the control and symbol ports of release 1.4 (commit a4e34eb). It was
built from the synthesized netlist of the RTL committed as 0f487f0, with
the flow, constraints and settings of release 1.4, unchanged.

1 What was run
==============

``make eco`` built every stage from synthesis to the GDS of the ECO
stage at 8 threads in 2.5 minutes, in a build folder of its own. The
same command on a second build folder gave the same final DEF (SHA-256
``2db03ee5...``), and the RTL of a4e34eb, built the same way on this
machine, gave the final DEF of release 1.4 (``052e2397...``), so the
flow repeats exactly and the differences below come from the RTL. The
whole sign-off run with ``--record`` on the build ended::

  PASS  rtl          7 of 7 items passed, 1339 s
  SIGNOFF PASS eqic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the ``eqic`` rows of ``runs/signoff.csv``. The rtl check's
proof on the RTL as written ended, with 225 of 29,133 compare points on
its random cycles. The own checks, the gate checks and their bad inputs
passed on the build, as did ``make gated-share``.

2 The faults and their tests
============================

Each fault was mended at its cause, and each has a test that failed on
the RTL of a4e34eb and passes on 0f487f0 (verification, section 11).

* A START written while the datapath was stopping was accepted and
  answered at once by the register crossing and parked in the run
  control until the flush had ended, so a STOP written after its
  response found no run to stop, and a ``START_POS`` write after it set
  the position of the run. The crossing now holds such a START until
  the flush has ended and answers it when it starts the run; the parked
  start is gone. The bench phase ``+stop=start_in_flush`` failed with
  the START answered 57 edges before its run started and ``POSITION``
  at 2010, and passes.
* A STOP dropped ``m_sym_valid`` while a symbol was offered to a sink
  holding ``m_sym_ready`` low, and the flush emptied the symbol FIFO. The
  FIFO now marks the offered head and keeps it, valid and unchanged,
  through the STOP and its flush until the sink takes it. The bench phase
  ``+stop=offer_through_stop`` and the symbol FIFO unit bench failed and
  pass.
* ``m_sym_valid`` fell through the asynchronous clears of the FIFO and
  of ``clearing_q`` when the datapath reset acted, on no timed path. It
  now takes the synchronized reset as a term. The reset crossing check
  now follows each clear to the output ports; it listed ``m_sym_valid``
  and the 24 symbol data ports on the synthesized netlist of a4e34eb and
  passes on that of 0f487f0 and on the final netlist of this run.

3 Against release 1.4
=====================

The figures of this run are set against those of release 1.4 in the
table below, the sign-off figures from each release's run and the
others from the flow and ``make account``.

==================================  ==============  ==============
figure                              release-1.4     route-28
==================================  ==============  ==============
cells at synthesis (sign-off)       47,473          47,893
utilization at synthesis            54.22%          54.38%
setup slack, func, slow             +0.436 ns       +0.526 ns
hold slack, fast                    +0.096 ns       +0.101 ns
shift setup slack, slow             +6.730 ns       +6.756 ns
global route overflow               37              54
router markers                      0               0
repair buffers                      12,993          12,633
hold-delay cells                    1,613           1,661
clock tree cells (own, leaf)        1,872, 1,268    1,899, 1,252
clk tree skew, tree builder         136.9 ps        194.9 ps
clk arrival, port registers, slow   2.386 ns        2.323 ns
port register skew, slow            84 ps           99 ps
ctl_clk at the crossings, slow      -0.033 ns       +0.008 ns
worst enable path, slow             +0.831 ns       +1.558 ns
gated share of flop clock edges     81.1%           81.1%
power, workload                     51.52 mW        54.23 mW
IR drop                             0.16%           0.13%
cell area, routed                   1,103,550 um2   1,112,283 um2
==================================  ==============  ==============

The mends keep the flop count and change a few gates, but synthesis
restructured widely: 47,900 cells against 47,480 by its own count, with fewer small
and-or cells and more cells of drive 2 and 4, and its latest path moved
from the LMS error into the lane reduction.

4 Power and the clock tree
==========================

``make account`` on both layouts, with each one's sign-off power, gives
the power by group in the table below.

=======================  ===========  ========
group                    release-1.4  route-28
=======================  ===========  ========
clock tree and gates     6.66 mW      8.62 mW
flops                    17.05 mW     17.02 mW
SRAMs                    10.49 mW     10.48 mW
other logic              11.47 mW     11.74 mW
repair buffers           5.74 mW      6.20 mW
hold-delay cells         0.07 mW      0.11 mW
total                    51.52 mW     54.23 mW
=======================  ===========  ========

Nearly all of the rise is internal power of the clock tree (4.05 mW
against 2.39 mW). The tree has about as many cells as before, but the
tree builder drove 320 leaf nets behind the clock gates with buffers,
against 27 in release 1.4, and the rest with inverters (902 against
1,219); it made that choice at its own step, before any repair. The
same layouts give its skew as 194.9 ps against 136.9 ps, above the
150 ps of the specification, section 8.2, while the flops' arrivals
spread 2.211 to 2.463 ns against 2.245 to 2.489 ns without derates.
Under the lane gates, for one, release 1.4 had four levels of inverters
and route-28 has two inverters and a leaf of ``sg13g2_buf_8``. Why the
tree builder chose the shallower subtrees for this placement was not
found.

Trial route-28a pinned the leaf cells to inverters
(``-sink_clustering_buffer sg13g2_inv_4`` added to the tree options on
make's command line, in a build folder of its own) and built the same
netlist again through the ECO, with the results in the table below.

=====================================  ===========  ===========
figure                                 route-28     route-28a
=====================================  ===========  ===========
clk tree skew, tree builder            194.9 ps     143.9 ps
tree cells, buffers and inverters      716, 1,111   426, 1,943
clock tree power, workload             8.62 mW      8.32 mW
power, workload                        54.23 mW     53.86 mW
clock skew, sign-off                   265 ps       307 ps
port register skew, slow, sign-off     99 ps        123 ps
global route overflow                  54           83
setup after the ECO, slow (flow)       +0.358 ns    +0.375 ns
=====================================  ===========  ===========

The trial met the tree builder's 150 ps, but it built a larger tree that
saved only 0.37 mW, and it broke the targets of port register skew
(about 100 ps) and overflow (no worse than route-24's 71), so it was not
taken. The power stays below the goal of 66.5 mW and the account's aim
of 57.67 mW.

5 Equivalence of the placed netlist in CI
=========================================

CI now proves the placed netlist, the last of the flow through global
placement, equal to the RTL. Three attempts were judged:

=======================================  ================  ============  =============
attempt                                  netlist           verdict       time
=======================================  ================  ============  =============
direct proof, 8 threads, 900 s           placed, a1de3e7   undecided     892 s, 163
                                                                         points open
direct proof, synthesized netlist as a   placed, a1de3e7   undecided     593 s, 151
hint                                                                     open
direct proof, floorplan and placement    placed, a1de3e7   undecided     592 s, 148
netlists as hints                                                        open
RTL to synthesized, then synthesized to  placed, a1de3e7   equivalent    16.5 s + 1.4 s
placed register by register
the same chain                           placed, 0f487f0   equivalent    27 s
=======================================  ================  ============  =============

The open points of the direct proof lie in the lanes' multipliers and
one despreader register, which placement repair rebuffers and resizes
and which the synthesis hints do not describe. The direct proof of the
placed netlist of a4e34eb happened to end (EQUIVALENT in 14 s), so a
later change could make it undecided again; the chain does not depend
on it. ``make equiv-placed`` runs the chain, and failed on a placed
netlist with two inputs of one gate swapped (``tools/logs.rst``, section 6).

6 Not checked
=============

* The hand-off views of this layout were not read back in this run.
* Trial route-28a ran through the ECO and sign-off's power and clock
  checks only.
