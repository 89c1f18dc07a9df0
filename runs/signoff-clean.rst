==========================================================
Run signoff-clean: sign-off from a clean checkout
==========================================================

1 Run
=====

A fresh clone of commit 4ee5adb, with an empty build folder, rebuilt
every stage with ``make eco``, from synthesis of the RTL frozen at
f118d72 through placement, clock trees, routing, the ECO stage and the
GDS, and then ran ``signoff run signoff/eqic.toml -D build=build/flow
-D variant=eco --record``, which wrote ``runs/signoff.csv``. Both took
24.5 minutes together. The sign-off command gave the verdict below
(excerpt)::

  PASS  bench        16 of 16 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 185 s
  PASS  crossings    4 of 4 items passed, 194 s
  PASS  coverage     3 of 3 items passed, 223 s
  PASS  slack        39 of 39 items passed, 289 s
  PASS  gatesim      24 of 24 items passed, 554 s
  PASS  mutants      2 of 2 items passed, 604 s
  PASS  ir           2 of 2 items passed, 801 s
  PASS  routing      6 of 6 items passed, 878 s
  PASS  drc          3 of 3 items passed, 1230 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS eqic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

Every figure equals that of run route-07, which was built in the main
working tree from the same commits, so the committed scripts rebuild
that layout exactly. The main ones are given in the table below.

==================================  ======================
figure                              value
==================================  ======================
setup slack, func, slow corner      +0.305 ns
hold slack, func, fast corner       +0.072 ns
setup slack, shift, slow corner     +6.201 ns
router markers, DRC markers         0, 0
static IR drop                      0.10% (1.14 mV)
power on the workload               72.5 mW
port register skew                  134 ps
cells at synthesis                  51,209
placed cells                        63,439
utilization after repair            64.2%
line and branch coverage            98.0%, 97.0%
mutants caught                      90% (27 of 30), 95% (19 of 20)
==================================  ======================

3 Own checks
============

The own checks ran in run route-07 on the same layout (``make
signoff`` in the working tree), and every one passed: eight chains
shifted with no bit wrong, no unknown control output after reset on the
RTL or the netlist, an update loop of 9, 10 and 11 cycles at five, six
and seven lanes, a crossing insertion difference of 55 ps (slow) and
32 ps (fast), no scripted register more than two rows from its slot,
and no reset-domain crossing. Each failed on its bad input.

4 Rebuild with make signoff
===========================

``make signoff`` was then run in a fresh clone of commit 0c4ecd2, which
holds the recorded figures and the testbench segment of section 4.4 of
the verification document. It rebuilt every stage, ran the whole
sign-off and the project's own checks, and ended with exit code 0 after
27.3 minutes::

  PASS  bench        16 of 16 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 218 s
  PASS  gatesim      24 of 24 items passed, 586 s
  PASS  mutants      2 of 2 items passed, 671 s
  PASS  drc          3 of 3 items passed, 1240 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS no register samples an asynchronous reset change of another domain
  PASS every own check failed on its bad input

Every layout and timing figure equals that of section 2. With the new
segment the line and branch coverage was 98.3% and 97.3%, and the mutant
draw again caught 27 of 30 and 19 of 20, with the same four survivors.

