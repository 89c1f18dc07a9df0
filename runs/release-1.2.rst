==========================================================
Run release-1.2: the release 1.2 layout from a clean clone
==========================================================

Release 1.2 is commit 1b14e71 (run release-1.2b). Its layout is that of
run route-24, built first as commit afdc422 (run release-1.2a, section
5); 1b14e71 changes only the sign-off configuration's time budget and
the pending list (run rtl-01).

1 What was run
==============

A clean clone of 1b14e71, placed beside the project's own checkout so
that sign-off compared the locked limits and the locked testbench, ran
with its build folder outside the clone, with sign-off 1.6d:

* ``make signoff``, every stage from synthesis to the ECO's GDS at 8
  threads, the whole sign-off and the project's own checks;
* ``signoff run signoff/eqic.toml --release`` into a folder of its own;
* ``make handoff``, ``make check-views`` and ``make check-views-bad``;
* ``make sums``.

CI (``.ci/run``, which runs ``make test`` with an empty HOME) ran from a
second clean clone of 1b14e71.

2 Verdicts
==========

The verdict lines of the runs were::

  make signoff          SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        every own check passed and failed on its bad input; synthesized netlist EQUIVALENT (exit 0)
  signoff --release     SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
  make handoff          exit 0
  make check-views      exit 2: slow view 2 of 414 figures over 10 ps, 0 optimistic, worst +12.5 ps at m_sym_i[5] output setup;
                        fast view 0 of 414 over, worst +5.9 ps
  make check-views-bad  exit 0, every broken input caught
  CI (.ci/run)          exit 0 in 7.8 minutes

The check lines of the release run are in ``runs/release-1.2b-signoff.txt``.
The record check passed (16 of 16 items): the clean clone's figures equal
those of ``runs/signoff.csv``, written from run route-24. Sign-off's
figures of the release are those of run route-24: setup slack +0.389 ns
and hold slack +0.105 ns (fast corner), 73.9 mW on the workload, 51,069
cells at synthesis by sign-off's count, 1,130,850 um2 of cells and
4,123,080 um of wire.

The rtl check passed 7 of 7 items in 1,246 s in the release run (1,355 s
in ``make signoff``): 8,785 of 9,013 registers' next states, every clock,
reset and macro input proved equal to the RTL, and 0 differences in 64
random runs of 20,000 cycles; 228 of 29,148 compare points rest on the
random runs (despreader spreading registers and others, listed in the
check's ``points.txt``).

3 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero. They equal those of run
release-1.2a.

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
``synth/eqic.v``                    ``d7ee56375719fa91581b85d5cf9b03a731069911da7aed53bdffd1a01dc1a526``
``eco/6_final.v``                   ``e0116116fbdb54584948341e35bb246646f92651040a9fbef3fdad74c6944fb3``
``eco/6_final.def``                 ``a2dd61822e22756414a0a6a8a67e70f915f5264e29168cbddc4903dc1e488910``
``eco/6_final.gds``, dates zeroed   ``4599d7bf630720f3dcdf709e1db33b7c207dc1d2b44c73465117f2a5c2276715``
==================================  ================================================================

4 Open
======

Global route overflow is 71 tracks and repair buffers above the fanout
floor 8,919, against targets of 0 and 4,526 (runs route-24 and
repair-01). Two figures of the slow Liberty view lie 10.8 and 12.5 ps
above flat timing, both pessimistic (run views-03), so ``make
check-views`` fails. Power on the workload is 73.9 mW, 0.05 mW under
its target. These stay open in the README and in ``signoff/pending`` as
rows of the project's own (``route:overflow``, ``route:repair_buffers``,
``views:read_back``), which sign-off does not judge.

5 Run release-1.2a: the first release run, of afdc422
=====================================================

5.1 What was run
----------------

The first release run was of commit afdc422. A clean clone of it, placed beside the
project's own checkout so that sign-off compared the locked limits and
the locked testbench, ran with its build folder outside the clone:

* ``make eco``, every stage from synthesis to the ECO's GDS at 8 threads;
* ``make signoff``, the whole sign-off and the project's own checks;
* ``signoff run signoff/eqic.toml --release`` into a folder of its own;
* ``make handoff``, ``make check-views`` and ``make check-views-bad``;
* ``make sums``.

CI (``.ci/run``, which runs ``make test`` with an empty HOME) ran from a
second clean clone of afdc422.

5.2 Verdicts
------------

The verdict lines of the runs were::

  make signoff          SIGNOFF OPEN eqic (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults
                        every own check passed and failed on its bad input; synthesized netlist EQUIVALENT (exit 0)
  signoff --release     SIGNOFF FAIL eqic (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
  make handoff          exit 0
  make check-views      exit 2: slow view 2 of 414 figures over 10 ps, 0 optimistic, worst +12.5 ps at m_sym_i[5] output setup;
                        fast view 0 of 414 over, worst +5.9 ps
  make check-views-bad  exit 0, every broken input caught
  CI (.ci/run)          exit 0 in 17.2 minutes

The record check passed (16 of 16 items): the clean clone's figures equal
those of ``runs/signoff.csv``, written from run route-24. The final DEF
and the synthesized netlist of the clone have the SHA-256 of route-24's.
Sign-off's figures of the release are those of run route-24: setup slack
+0.389 ns and hold slack +0.105 ns (fast corner), 73.9 mW on the
workload, 51,069 cells at synthesis by sign-off's count, 1,130,850 um2
of cells and 4,123,080 um of wire.

The only failing check is rtl, with the counts of runs route-19, route-23
and route-24 (``runs/route-24.rst``, section 4). ``make signoff`` reads
``signoff/pending``, whose ``tool:`` rows list it, and so ends OPEN; the
release run admits no open item and so ends FAIL. Commit afdc422 is
therefore not signed off by sign-off's own verdict. Sign-off's equiv
check proved the final netlist equal to the synthesized one, and the
project's equivalence job proved the synthesized netlist equal to the
RTL, which stand in for the rtl check.

5.3 Release files
-----------------

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero.

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
``synth/eqic.v``                    ``d7ee56375719fa91581b85d5cf9b03a731069911da7aed53bdffd1a01dc1a526``
``eco/6_final.v``                   ``e0116116fbdb54584948341e35bb246646f92651040a9fbef3fdad74c6944fb3``
``eco/6_final.def``                 ``a2dd61822e22756414a0a6a8a67e70f915f5264e29168cbddc4903dc1e488910``
``eco/6_final.gds``, dates zeroed   ``4599d7bf630720f3dcdf709e1db33b7c207dc1d2b44c73465117f2a5c2276715``
==================================  ================================================================

5.4 Open
--------

Sign-off's rtl check (above). Global route overflow is 71 tracks and
repair buffers above the fanout floor 8,919, against targets of 0 and
4,526 (runs route-24 and repair-01). Two figures of the slow Liberty
view lie 10.8 and 12.5 ps above flat timing, both pessimistic (run
views-03). Power on the workload is 73.9 mW, 0.05 mW under its target. These stay open in the README and in ``signoff/pending``,
whose rows of the project's own (``route:overflow``,
``route:repair_buffers``, ``views:read_back``) were added after the
release run, which read only the two ``tool:`` rows of the rtl check.

Run rtl-01 later found the cause of the rtl check's failure in the
check's time budget, not in the names that it compared, and commit
1b14e71 gives it three times the default (sections 1 to 4 above).
