==========================================================
Run release-1.5: the release 1.5 layout from a clean clone
==========================================================

Release 1.5 mends three faults of release 1.4 at the control and symbol
ports and is built again from the RTL with the flow of release 1.4 (run
route-28). Release 1.5 is commit dba5fb2.

1 What was run
==============

A clean clone of dba5fb2, placed beside the project's own checkout so
that sign-off compared the locked limits, ran with its build folder
outside the clone, with sign-off 1.6d:

* ``make signoff``: every stage from synthesis to the GDS of the ECO
  stage at 8 threads, the whole sign-off of ``eqic``, every own check and
  its bad input, the gate checks and their bad inputs, and the
  equivalence of the placed netlist with the RTL;
* ``signoff run signoff/eqic.toml --release`` into a folder of its own;
* ``make handoff``, ``make check-views`` and ``make sums``.

CI (``.ci/run``, which runs ``make test`` with an empty HOME) is recorded in section 7.

2 Verdicts
==========

The verdict lines of the runs were::

  make signoff          SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        PASS every own check failed on its bad input
                        PASS the gate checks caught the moved gate and the late enable
                        Verdict: EQUIVALENT (exit 0) ... mode replace (RTL, synthesized netlist)
                        Verdict: EQUIVALENT (exit 0) ... mode strict, register by register (placed netlist)
                        no make error, 23.9 minutes
  --release             SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        18.5 minutes, beside the views
  make handoff          exit 0
  make check-views      FAIL slow view 59 of 414 over, fast view 1 of 414 over (section 4)
  make sums             exit 0

Every own check passed on the final netlist and DEF of the run: the
scan check (eight chains, 1,221 or 1,222 flops on each ``clk`` chain and
351 on ``ctl_clk``, 167 of 167 gates with their test enable on
``scan_en``, 2,460 shift cycles with no wrong bit), the reset X check
on the RTL and the final netlist, the update loop, the clock skew, the
slice check (3,064 slots, none beyond two rows), the spare check (704
spares in 64 groups, unused), the reset crossings with the output ports
and both gate checks; each failed on its bad input, the reset crossing
check on both of its own. The rtl check's proof on the RTL as written
ended, with 225 of 29,133 compare points on its random cycles. The
record check compared the run's figures with ``runs/signoff.csv``,
written by run route-28 on the same layout, 16 of 16 items. The check
lines are in ``runs/release-1.5-signoff.txt``.

3 Release 1.5 against route-28
==============================

The final DEF of this run equals that of run route-28 (SHA-256 of both
``2db03ee569638c04...``), so the figures of ``make account`` and
``make gated-share`` on route-28 are those of the release, and its
record (``runs/route-28.rst``) sets them against release 1.4. Sign-off
gave setup +0.526 ns (slow), hold +0.101 ns (fast) and +0.269 ns
(slow), shift setup +6.756 ns, 54.23 mW on the workload, static IR drop
1.51 mV (0.13%), and the mean ``clk`` arrival at the port registers
2.323 ns (slow), 1.502 ns (typical) and 1.019 ns (fast), with a port
register skew of 99 ps.

4 Hand-off views
================

``make handoff`` wrote the views from the final database; the pin file
``eqic.pins`` has the SHA-256 of releases 1.2 to 1.4
(``bc20bf2736ef38cd2d79b817287c92f4940bd9f0c578f2aaa310c063db914b89``).
``make check-views`` read the abstract back with every check passing,
found flat timing of each corner equal to sign-off at all 53,894
endpoints, and failed on the Liberty views::

  FAIL  slow view within 10 ps of flat: 59 of 414 over, 18 of them optimistic, worst +20.1 ps at m_sym_i[6] output setup
  FAIL  fast view within 10 ps of flat: 1 of 414 over, 0 of them optimistic, worst +10.0 ps at m_sym_valid output setup

Release 1.4 had 215 and 36 over. The optimistic figures are output holds
of the symbol port and the setup of ``m_sym_ready``, up to 10.8 ps. As
before, the check gives about 1 ps of each difference to the extraction
and the rest to the view; the cause in the view writer was not found,
and the integration notes (section 1.7) keep the advice of release 1.4.

5 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero, over its 8,594,311 records.

=====================================  ================================================================
file                                   SHA-256
=====================================  ================================================================
``synth/eqic.v``                       ``8a39984b8a903c0daddb4c9c1383637923767876ecbc2848cdababc9f4dae006``
``eco/6_final.v``                      ``b5074dd7f6c173082e82a38dc31e281cd30f579065b64e27029471061a61813a``
``eco/6_final.def``                    ``2db03ee569638c046190989a438c3c5c38746144dd2914e9309e943d073f05fb``
``eco/6_final.gds``                    ``cd6af4f478580788c5f27c7495ed1d1d937775f5b2352c355508eeff40b8047f``
=====================================  ================================================================

6 Not checked
=============

* The direct equivalence proof of this placed netlist against the RTL
  was not run; CI and ``make signoff`` run the chain.
* The tree builder's skew of 194.9 ps stays above 150 ps; the one tree
  setting tried, inverter leaves, broke other targets (run route-28,
  section 4).

7 CI
====

``.ci/run`` ran from a clean clone of cacb8ca (the records of this
release on dba5fb2) with an empty HOME and passed (exit 0, 6.4 minutes):
the model and unit tests, sign-off's lock, design, bench (16 of 16),
coverage and mutants checks, the flow through global placement with its
checks, early sign-off, the reset crossings with the output ports, and
both steps of the placed netlist's equivalence, EQUIVALENT.
