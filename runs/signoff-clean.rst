==========================================================
Run signoff-clean: make signoff from a clean checkout
==========================================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit 3595735 with an
empty build folder. It rebuilt every stage from synthesis of the frozen
RTL through placement, clock trees, routing, the ECO stage and the GDS
in about four minutes, then ran the whole sign-off and the project's own
checks. The whole target took 28.5 minutes.

The sign-off command gave the verdict below (excerpt)::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    4 of 4 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

The figures equal those of run route-06, so the committed scripts
rebuild that layout exactly. The main ones are given in the table below.

==================================  ======================
figure                              value
==================================  ======================
setup slack, func, slow corner      +0.145 ns
hold slack, func, fast corner       +0.103 ns
setup slack, shift, slow corner     +13.998 ns
router markers, DRC markers         0, 0
static IR drop                      0.12% (1.45 mV)
power on the workload               73.1 mW
port register skew                  108 ps
clock slew at the registers         54 ps (typical)
cells at synthesis                  49,996
placed cells                        62,914
utilization after repair            64.0%
line and branch coverage            98.3%, 97.1%
mutants caught                      86.7% (26 of 30), 95% (19 of 20)
==================================  ======================

3 Own checks
============

Every own check passed on the final netlist and database. The scan shift
traced eight chains over 8,621 scan flops and compared 1,205 bits on
each of chains 0 to 5, 1,204 on chain 6 and 2,081 on chain 7 (ctl_clk)
with none wrong. The four-state reset check found no unknown control
output on the RTL or on the netlist. The update loop measured 9, 10 and
11 cycles at five, six and seven lanes on every one of 980 frames,
against the limit of 14. The skew check gave a difference of -0.018 ns
(slow) and +0.001 ns (fast) between the insertion delays of ctl_clk and
clk at the 650 and 285 crossing registers, against 0.150 ns. No scripted
register lay more than two rows from its slot.

Of the bad-input tests, the broken chain, the tied clock gate test
enable, the unreset synchronizers and the lowered loop limit all failed
as they must. The skew bad input could not be built on the filled final
database (DPL-0038, 27 sites short), so make signoff ended with an
error there. Commit c7a7368 removes the fillers first; the test then
failed as it must on the same database (``FAIL ctl_clk and clk insertion
delays differ``).

4 Second rebuild
================

``make signoff`` was run again in a fresh clone of commit 040b966,
which holds that fix. It took 31.0 minutes and ended with exit code 0:
SIGNOFF PASS eqic with 30 checks passed, every own check passed, and
every bad input failed as it must (``PASS every own check failed on its
bad input``). Every figure of the report equals the first rebuild's,
apart from the simulation time of the bench. CI (``.ci/run``) passed on
a fresh clone of the same commit in 17.8 minutes.

