==========================================================
Release 1.1: sign-off, release run and hand-off views
==========================================================

1 What was run
==============

The release commit is 0ca4456. A clean clone of it,
placed beside the project's own checkout so that sign-off compared the
locked limits, ran with its build folder outside the clone:

- ``make eco``: every stage from synthesis to the GDS of the ECO at 8
  threads (4 minutes 21 seconds);
- ``make signoff``: the whole sign-off run on that layout, the project's
  own checks with their bad inputs, and the equivalence of the
  synthesized netlist;
- ``signoff run signoff/eqic.toml --release``, into a folder of its own,
  beside ``make signoff``;
- ``make handoff``, ``make check-views``, ``make check-views-bad`` and
  ``make sums``.

The final DEF and netlist are the same files as those of run route-18
(SHA-256 equal), so every figure of route-18 holds for the release. CI
(``.ci/run``, which calls ``make test``, with an empty HOME) ran from a
second clean clone of 0ca4456 and passed in 14.3 minutes. The commits
after the release change records, documents and the tools table only.

2 Sign-off
==========

``make signoff`` (exit 0)::

  PASS  slack        39 of 39 items passed, 427 s
  PASS  drc          3 of 3 items passed, 1705 s
  PASS  routing      6 of 6 items passed, 2650 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_pair_cycles=54 synth_cells=51171 die_area_um2=2.5702e+06 core_area_um2=2.4968e+06
           cell_area_um2=1.1588e+06 wire_length_um=4.1927e+06 power_mw=75.281 period_ns=7.27
           setup_slack_ns=0.1537 hold_slack_ns=0.1096 timed_endpoints=52793 exceptions=8
           excepted_endpoints=18722 max_delays_ns=27.27
  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed each passed and each failed on its bad
input: scan shift through eight chains with no wrong bit, no X after
reset, an update loop of 9 to 11 cycles at five to seven lanes, the two
trees 0.021 ns apart at the crossing registers at the slow corner and
0.018 ns at the fast one (limit 0.150 ns), 3,064 slice slots with none
beyond 2 rows, the 704 spare cells at their recorded places, and no
reset-domain crossing. The synthesized netlist was EQUIVALENT to the RTL
with golden_x free.

``make signoff`` took 47 minutes. ``signoff run signoff/eqic.toml
--release`` ran beside it for 57 minutes (exit 0)::

  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Hand-off views
================

``make handoff`` (exit 0, 1.7 minutes) wrote the GDS, the LEF abstract,
the netlist with scan, one SPEF and one Liberty view for each corner
(each from its own extraction or session), the SDC by mode and the pin
file. ``make check-views`` read them back and ended with exit 2:

- abstract: outline 2,021.895 by 1,271.185 um, all 220 signal pins on
  their layer and place, both supply pins, obstructions on every layer
  in use (Metal1 to Metal5, TopMetal1), nothing above: passed;
- flat timing in the check's own sessions equalled sign-off's slack at
  all 53,628 endpoints of each corner (worst difference 0.0 ps): passed;
- each corner's 414 port figures of the Liberty view against flat
  timing, tolerance 10 ps: failed, 26 over at the slow corner and 21 at
  the fast one, as the table below sorts them. Every difference lies in
  the view; the extraction adds at most 1 ps.

==============================  =====  =====  ========================  ===========
check                           slow   fast   worst                     direction
==============================  =====  =====  ========================  ===========
``m_sym_*`` output hold         17     20     68.0 ps (slow),           pessimistic
                                              26.0 ps (fast)
``s_samp_data`` input setup     5      1      12.2 ps                   pessimistic
``s_samp_data`` input hold      2      0      11.2 ps                   pessimistic
``s_samp_data`` input hold      2      0      10.1 ps                   optimistic
==============================  =====  =====  ========================  ===========

The view gives the symbol outputs a minimum clock-to-output up to 68 ps
earlier than the layout has, so a chip that times the views keeps that
much more hold margin than it needs there. Two sample bits, 28 and 50,
are the other way: at the slow corner the view asks 10.1 ps less hold
than the layout needs, 0.1 ps beyond the tolerance. Release 1.0 had 10
figures over, all pessimistic, the worst 35.7 ps. The cause of the
larger output hold difference was not found; the clock insertion delay
that the view folds into its arcs grew by 0.41 ns in this release. These
figures stand open. ``make check-views-bad`` caught its three broken
inputs (exit 0).

4 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero.

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
``synth/eqic.v``                    ``661fe45439a73bff2f24aac943b2dd089ae05a330647255e2ca8bbe9894fcc37``
``eco/6_final.v``                   ``6cfb34c19c9aa89a5dad3874b1fa1e476913c43b1dc470ea0824ebdadfbaf94f``
``eco/6_final.def``                 ``d48f0d2a231f1d24db184d79a874a5882e12d797074cacad85993c5840724711``
``eco/6_final.gds``, dates zeroed   ``708e78a98ddaf00ae8c3ab4c244cd5b9317181bebaf9fd9aaf76dd256eb8b3d5``
==================================  ================================================================

5 What release 1.1 adds
=======================

**Memory self-test.** A test takes 5,192 ``clk`` cycles (37.8 us at
137.5 MHz): 5,120 cycles of March C- on a checkerboard and a solid
background over 256 addresses, 64 cycles of zero writes to the tap
memories and 8 idle cycles around the ``BIST_EN`` changes. The bench
checks every operation that the seven memories take (24,512 over 5,184
cycles). Planted in the project's SRAM models, a stuck bit, a coupling
between two cells and an aliased address in each memory type were each
reported on their memory alone, at the address, background and element
that the verification document derives by hand (section 8.3): stuck
bits in raw buffer 0, tap memory 0, both raw buffers at once and all
three tap memories at once, coupling faults in raw buffer 1, cancelled
buffer 1 and tap memory 1, and aliases in cancelled buffer 0 and tap
memory 2. The self-test takes 8,722 um2 of cells and 176 flops at
synthesis.

**Spare cells.** 64 groups of 11 cells, 704 cells and 8,593 um2, placed
by the units that a fix is likely to touch, FIRM from placement on and
off the scan chains. Self-test and spares together leave the utilization
at synthesis at 55.40% against the limit of 56%.

**Decoupling.** 58,481 decap cells give 1.94 nF, and with the intrinsic
0.99 nF the block holds 2.93 nF between its rails. The droop after a
``clk`` edge is estimated at 38 mV (113 mV without the decap cells),
the figure that the integration notes give the chip.

6 Open at the release
=====================

- Global routing ends 214 tracks over its adjusted capacity, 172 of them
  in the window spine (``runs/route-17.rst``); release 1.0 ended 52 over.
- The routed layout misses setup by 0.068 ns on the flow's extraction
  before the ECO, which repairs it (``runs/route-18.rst``).
- The clock insertion delay is 0.41 ns longer at the slow corner than in
  release 1.0, with the cause not measured (integration notes, section
  3).
- The self-test does not test port A reads and port B writes of the
  two-port buffers.
- Three mutants survive (verification document, sections 3 and 8.4).
- The project's equivalence job proves the synthesized netlist, not the
  placed one (``tools/README.rst``).
- A clean rebuild of e47c347 failed sign-off's rtl check with 4,604
  registers unpaired, with no cause found (``runs/route-15.rst``).
- At five lanes the workload misses 54 cycles per chip pair.
- ``make check-views`` fails on 47 of the 828 port figures of the
  Liberty views, 45 pessimistic (worst 68 ps, symbol output hold) and two
  optimistic by 10.1 ps (sample input hold), section 3.
