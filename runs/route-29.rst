==========================================================
Run route-29: the layout of the transform order
==========================================================

Run route-29 is the layout of release 1.6. Its RTL (commit 78c2472)
changes one rule of the despreader against release 1.5: a closed
neighbor block takes the transform from a serving block that has been
fed fewer than 12 steps (specification, section 4). It was built from
the synthesized netlist of that RTL with the flow, constraints and
settings of release 1.5, unchanged.

1 What was run
==============

``make signoff`` ran from the working tree of 3bf96bf with the
despreader change not yet committed; it was committed unchanged as
78c2472, the commit that ``runs.csv`` names. It built every stage from
synthesis to the GDS of the ECO stage at 8 threads in about 2.5
minutes, in a new build folder, and ran
the whole sign-off, the own checks, the gate checks and the equivalence
of the placed netlist (29 minutes). Sign-off passed 29 checks and failed
only ``record``, whose figures were still those of route-28 (power
52.033 mW against 54.227 recorded, excepted endpoints 18,606 against
18,608). The rtl check's proof ended, with 222 of 29,133 compare points
on its random cycles. Every own check and gate check passed and failed
on its bad input, and both steps of ``make equiv-placed`` ended
EQUIVALENT.

A second whole sign-off run with ``--record`` on the same build, from
commit a406238, ended SIGNOFF PASS with 29 checks passed and wrote the
``eqic`` rows of ``runs/signoff.csv`` (30.5 minutes;
``runs/route-29-signoff.txt`` holds its check lines). ``make account``, ``make gated-share`` and
``make check-floorplan`` ran on the build.

2 The fault and its tests
=========================

At seven lanes, with ``NB_POS - START_POS`` at 1 modulo 16, a neighbor
block that ended at an even chip closed three cycles after a serving
block in the same frame. The transform took the serving block first,
the neighbor decisions came 16 cycles later, and the regeneration stage
held the next frame start until the second chip of its pair arrived:
every eighth frame started 9 cycles late, 47.125 cycles a chip pair.
The core bench's rate run at seven lanes and the directed despreader
runs failed on the RTL of release 1.5 and pass on 78c2472; the sweep of
all 16 neighbor phases at five, six and seven lanes passes there
(verification, section 12).

3 Against release 1.5
=====================

Synthesis of release 1.5's RTL on this machine gave release 1.5's
netlist (SHA-256 ``8a39984b...``, 47,900 cells); the new rule gives
47,781 cells, with the same 8,926 registers. The figures of this run are
set against those of release 1.5 in the table below, the sign-off
figures from each release's run and the others from the flow, the own
checks and ``make account``.

====================================  ==============  ==============
figure                                release-1.5     route-29
====================================  ==============  ==============
cells at synthesis (sign-off)         47,893          47,774
utilization at synthesis              54.38%          54.29%
setup slack, func, slow               +0.526 ns       +0.429 ns
hold slack, fast                      +0.101 ns       +0.105 ns
hold slack, slow                      +0.269 ns       +0.223 ns
shift setup slack, slow               +6.756 ns       +4.939 ns
global route overflow                 54              27
router markers                        0               0
repair buffers                        12,633          12,936
hold-delay cells                      1,661           1,459
clock tree cells (own, leaf)          1,899, 1,252    1,874, 1,260
clk tree skew, tree builder           194.9 ps        150.6 ps
clk flops, arrival, slow (own check)  2.380-2.574 ns  2.236-2.369 ns
clk arrival, sign-off, slow           2.323 ns        2.194 ns
port register skew, sign-off          99 ps           125 ps
clock skew, sign-off                  265 ps          282 ps
ctl_clk at the crossings, slow        +0.008 ns       -0.010 ns
worst enable path, slow               +1.558 ns       +1.064 ns
gated share of flop clock edges       81.1%           81.1%
power, workload                       54.23 mW        52.03 mW
IR drop                               0.13%           0.10%
cell area, routed                     1,112,283 um2   1,110,866 um2
====================================  ==============  ==============

The power by group, from ``make account`` on each layout with its own
sign-off power, is given in the table below.

=======================  ===========  ========
group                    release-1.5  route-29
=======================  ===========  ========
clock tree and gates     8.62 mW      7.02 mW
flops                    17.02 mW     17.08 mW
SRAMs                    10.48 mW     10.47 mW
other logic              11.74 mW     11.73 mW
repair buffers           6.20 mW      5.60 mW
hold-delay cells         0.11 mW      0.08 mW
total                    54.23 mW     52.03 mW
=======================  ===========  ========

The rule changes a few gates of the despreader's slot control, but
synthesis again restructured beyond it (119 cells fewer), and the
placement, tree and repair follow from that. The tree builder gives the
``clk`` tree 150.6 ps of skew, 0.6 ps above the 150 ps of the
specification, section 8.2 (its own message counts that as passing its
bound), and the clock tree's power fell back by 1.6 mW. The port
registers' arrivals lie within 83 ps at the slow corner by the own
clock check, but sign-off's port register skew rose to 125 ps, and the
shift-mode setup slack fell to +4.939 ns, on the path from ``rst_n``
through the datapath reset synchronizer's scan bypass to
``m_sym_valid`` (a 20 ns ``set_max_delay`` with 10 ns of output
budget), which runs through 30 buffers in this layout.

4 Not checked
=============

* ``make handoff`` and ``make check-views`` on this build: the abstract
  read back with every check passing; the fast view gives 0 of 414 port
  figures more than 10 ps from flat timing (worst +8.9 ps), the slow
  view 184 of 414 (worst +19.3 ps pessimistic at ``m_sym_valid`` output
  setup; 78 optimistic by up to 11.4 ps, 65 of them sample port
  setups), against 59 and 1 in release 1.5. Flat timing of the layout
  equalled sign-off at every endpoint at both corners; the hand-off
  SPEF accounts for up to about 2 ps of each difference and the view
  writer for the rest.
* The take-over at six lanes does not happen in the sign-off testbench,
  so neither sign-off's bench nor its mutants reach it; the unit
  benches do.
