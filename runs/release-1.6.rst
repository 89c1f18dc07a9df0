==========================================================
Run release-1.6: the release 1.6 layout from a clean clone
==========================================================

Release 1.6 changes the order in which the despreader's transform takes
blocks, so that seven lanes keep 46 cycles a frame at every phase of
the neighbor blocks, and is built again from the RTL with the flow of
release 1.5 (run route-29). Release 1.6 is commit 8c39976.

1 What was run
==============

A clean clone of 8c39976, placed beside the project's own checkout so
that sign-off compared the locked limits, ran with its build folder
outside the clone, with sign-off 1.6d:

* ``make signoff``: every stage from synthesis to the GDS of the ECO
  stage at 8 threads, the whole sign-off of ``eqic``, every own check and
  its bad input, the gate checks and their bad inputs, and the
  equivalence of the placed netlist with the RTL;
* ``signoff run signoff/eqic.toml --release`` into a folder of its own;
* ``make handoff``, ``make check-views`` and ``make sums``, beside the
  release run.

A first clean clone of 8c39976 in a folder under ``/var/cache`` also
passed ``make signoff``, but there the lock check had no locked files
beside it and read not applicable (29 checks), so the release was run
again beside the checkout. CI is recorded in section 7.

2 Verdicts
==========

The verdict lines of the runs were::

  make signoff          SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        PASS every own check failed on its bad input
                        PASS the gate checks caught the moved gate and the late enable
                        Verdict: EQUIVALENT (exit 0) ... mode replace (RTL, synthesized netlist)
                        Verdict: EQUIVALENT (exit 0) ... mode strict, register by register (placed netlist)
                        no make error, 26.7 minutes
  --release             SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        28.5 minutes, beside the views
  make handoff          exit 0
  make check-views      FAIL slow view 184 of 414 over, fast view 0 of 414 over (section 4)
  make sums             exit 0

Every own check passed on the final netlist and DEF of the run: the
scan check (eight chains, 1,221 or 1,222 flops on each ``clk`` chain and
351 on ``ctl_clk``, 167 of 167 gates with their test enable on
``scan_en``, 2,460 shift cycles with no wrong bit), the reset X check
on the RTL and the final netlist, the update loop, the clock skew, the
slice check (3,064 slots, none beyond two rows), the spare check (704
spares in 64 groups, unused), the reset crossings with the output ports
and both gate checks; each failed on its bad input. The rtl check's
proof on the RTL as written ended, with 222 of 29,133 compare points on
its random cycles. The record check compared the run's figures with
``runs/signoff.csv``, written by run route-29 on the same layout, 16 of
16 items. The mutant draw left the survivors 10, 100 and 107 of release
1.5. The check lines are in ``runs/release-1.6-signoff.txt``.

3 Release 1.6 against route-29
==============================

The synthesized netlist and the final DEF of this run equal those of
run route-29 (SHA-256 of the DEF ``4027b5e0474f88aa...``), so the
figures of ``make account``, ``make gated-share`` and ``make
check-floorplan`` on route-29 are those of the release, and its record
(``runs/route-29.rst``) sets them against release 1.5. Sign-off gave
setup +0.429 ns (slow), hold +0.105 ns (fast) and +0.223 ns (slow),
shift setup +4.939 ns, 52.03 mW on the workload, static IR drop 1.26 mV
(0.10%), and the mean ``clk`` arrival at the registers 2.194 ns (slow),
1.420 ns (typical) and 0.980 ns (fast), with a port register skew of
125 ps.

4 Hand-off views
================

``make handoff`` wrote the views from the final database; the pin file
``eqic.pins`` has the SHA-256 of releases 1.2 to 1.5
(``bc20bf2736ef38cd2d79b817287c92f4940bd9f0c578f2aaa310c063db914b89``).
``make check-views`` read the abstract back with every check passing,
found flat timing of each corner equal to sign-off at all 53,894
endpoints, and failed on the slow Liberty view::

  FAIL  slow view within 10 ps of flat: 184 of 414 over, 78 of them optimistic, worst +19.3 ps at m_sym_valid output setup
  PASS  fast view within 10 ps of flat: 0 of 414 over, 0 of them optimistic, worst +8.9 ps at scan_out[3] output setup

Release 1.5 had 59 and 1 over. The optimistic figures are 65 setups of
the sample port, 5 of scan inputs and 8 output holds of the symbol and
scan ports, up to 11.4 ps. As before, the check gives up to about 2 ps
of each difference to the extraction and the rest to the view; the
cause in the view writer was not found, and the integration notes
(section 1.8) keep the advice of releases 1.4 and 1.5.

5 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero, over its 8,667,372 records.

=====================================  ================================================================
file                                   SHA-256
=====================================  ================================================================
``synth/eqic.v``                       ``e905d0add23869f0cefd32e3cb9cb8046293e4764b925ddb33fe227bcd1fa5a2``
``eco/6_final.v``                      ``01bb5f1fd1d403d22e04b311405b37920faa686699292d4db4f88712b1ac5515``
``eco/6_final.def``                    ``4027b5e0474f88aa713441574556a0d3f7a3cb9e617e21bfd4122b6ce975940b``
``eco/6_final.gds``                    ``3236415be95d95d66b0be0687abef13211cb7dbe31cb24a5736e6c0e2d0d2d7e``
=====================================  ================================================================

6 Not checked
=============

* The direct equivalence proof of this placed netlist against the RTL
  was not run; CI and ``make signoff`` run the chain.
* The tree builder's skew of 150.6 ps stays above 150 ps, and sign-off's
  port register skew of 125 ps above about 100 ps; no tree setting was
  tried on this netlist.

7 CI
====

``.ci/run`` ran from a clean clone of 8c39976 in a folder under
``/var/cache`` with an empty HOME and passed (exit 0, 9.0 minutes): the
model and unit tests with the sweep of the 16 neighbor phases (48 runs,
76 s), sign-off's design, bench (16 of 16), coverage and mutants checks,
with the lock check not applicable there, the flow through global
placement with its checks, early sign-off, the reset crossings with the
output ports, and both steps of the placed netlist's equivalence,
EQUIVALENT.

``.ci/run`` then ran from a clean clone of c52313f (the records of this
release on 8c39976) beside the checkout, with an empty HOME, and passed
(exit 0, 9.8 minutes), the lock check comparing the locked limits
(5 of the sign-off checks that CI runs passed).
