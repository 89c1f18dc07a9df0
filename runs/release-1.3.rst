==========================================================
Run release-1.3: the release 1.3 layout from a clean clone
==========================================================

Release 1.3 adds ``STATUS`` bit 6 (``INPUT_STALLED``) on the metal layers
of release 1.2 alone, with 38 of its 704 spare cells. Release 1.3 is
commit 00e35f8 (run release-1.3b). Its layout was first built from a
clean clone of 006990f (run release-1.3a, section 6); the commits
between change the testbench patch, sign-off's time budget and the
documents, and no input of the layout.

1 What was run
==============

A clean clone of 00e35f8, placed beside the project's own checkout so
that sign-off compared the locked limits and the locked testbench, ran
with its build folder outside the clone, with sign-off 1.6d:

* ``make signoff``: every stage from synthesis to the GDS of release 1.2
  at 8 threads, the check of the rebuilt start against release 1.2's
  digests, the synthesis of the patched copy, the metal-only stage, the
  whole sign-off of ``eqic-eco``, every own check of release 1.3 and its
  bad input, and the equivalence of the copy's synthesized netlist with
  its RTL;
* ``signoff run signoff/eqic-eco.toml --release`` into a folder of its
  own;
* ``make handoff``, ``make check-views`` and ``make sums``;
* ``make mask-diff``, ``make route-overflow`` and ``make patch-picture``.

CI (``.ci/run``, which runs ``make test`` with an empty HOME) ran from a
second clean clone of 00e35f8.

2 Verdicts
==========

The verdict lines of the runs were::

  make signoff          PASS the rebuilt start equals release 1.2
                        SIGNOFF PASS eqic-eco: 31 passed; not applicable: rebuilt, levels, faults
                        every own check of release 1.3 passed and failed on its bad input;
                        the copy's synthesized netlist EQUIVALENT to its RTL (exit 0); exit 0 in 51.4 minutes
  signoff --release     SIGNOFF PASS eqic-eco: 31 passed; not applicable: rebuilt, levels, faults
  make handoff          exit 0
  make check-views      exit 2: slow view 2 of 414 figures over 10 ps, 0 optimistic, worst +12.5 ps at m_sym_i[5] output setup;
                        fast view 0 of 414 over, worst +5.9 ps
  make check-views-bad  exit 0, every broken input caught
  make sums             exit 0
  make mask-diff        exit 0, 7 layers differ (section 5)
  make route-overflow   exit 0, start 63 tracks, release 1.3 57 tracks
  CI (.ci/run)          exit 0 in 15.9 minutes

The check lines of the release run are in ``runs/release-1.3b-signoff.txt``.
Sign-off judged the frozen table (7 of 7 items: base layers, placement,
pins, pin order, outline, ports and clock tree with 0 changes each) and
the goals (cells added, removed and moved 0, nets rerouted 72). Its
equiv check proved the patched final netlist equal to the copy's
synthesized netlist, and its rtl check proved the final netlist equal to
the copy's RTL (7 of 7 items, 2,412 s in the release run at ``patience =
10``; 224 of 29,154 compare points rest on the random runs). The record
check passed 16 of 16 items against the ``eqic-eco`` rows of
``runs/signoff.csv``.

The own checks' figures are given in the verification document, section
9.3, and the paths of the patch with their slack in ``make
eco-check-slack``'s table of the same run: the least hold is +0.140 ns
(fast corner, ``spare_01_flop/Q`` to the scan input of
``u_axi_regs.nb_x_frame_q[12]`` through ``spare_01_buf``), the least
setup +2.765 ns (slow corner), and every new net is within the 0.64 ns
transition limit (sign-off's electrical check, 19 of 19 items).

3 Start
=======

The rebuilt release 1.2 database had the digests of release 1.2's record
(``runs/release-1.2.rst``, section 3), which ``eco/start.sha256`` holds
and ``make eco-start`` compares before the metal stage runs::

  d7ee56375719fa91581b85d5cf9b03a731069911da7aed53bdffd1a01dc1a526  synth/eqic.v
  e0116116fbdb54584948341e35bb246646f92651040a9fbef3fdad74c6944fb3  results/ihp-sg13g2/eqic/eco/6_final.v
  a2dd61822e22756414a0a6a8a67e70f915f5264e29168cbddc4903dc1e488910  results/ihp-sg13g2/eqic/eco/6_final.def
  4599d7bf630720f3dcdf709e1db33b7c207dc1d2b44c73465117f2a5c2276715  6_final.gds  (8895078 records)

4 Release 1.3 against release 1.2
=================================

The figures below are sign-off's unless the column names another source.
Those of release 1.2 are of run route-24, those of release 1.3 of the
sign-off run of ``make signoff`` in run release-1.3b (the same in
release-1.3a).

==================================  ==================  ==================  ====================================
figure                              1.2 (route-24)      1.3                 source
==================================  ==================  ==================  ====================================
cells added, removed, moved         --                  0, 0, 0             frozen check and goals
cells resized                       --                  0                   frozen check
nets rerouted                       --                  72                  frozen check
setup slack, func, slow             +0.389 ns           +0.389 ns           slack
hold slack, func, fast              +0.105 ns           +0.105 ns           slack
hold slack, func, slow              +0.265 ns           +0.265 ns           slack
setup slack, shift, slow            +6.858 ns           +6.858 ns           slack
hold slack, shift, fast             +0.105 ns           +0.105 ns           slack
patch paths, worst hold             --                  +0.140 ns (fast)    ``make eco-check-slack``
patch paths, worst setup            --                  +2.765 ns (slow)    ``make eco-check-slack``
power, workload                     73.945 mW           73.949 mW           power
static IR drop, worst rail          0.14% (1.73 mV)     0.14% (1.73 mV)     ir
wire length                         4,123,080 um        4,127,209 um        routing
vias                                --                  523,341             routing
router markers                      0                   0                   routing
global route overflow               71 tracks           --                  route-24's own global route
fresh global route of the database  63 tracks           57 tracks           ``make route-overflow``
cells at synthesis                  51,069              51,345              size (1.3: the patched copy)
registers at synthesis              8,917               8,919               size
layout cells, fill included         150,255             150,255             ``eco-check-spares``
spare cells used                    0 of 704            38 of 704           ``eco-check-spares``
spare cells tied and open           704                 666                 ``eco-check-spares``
==================================  ==================  ==================  ====================================

The cells of the layout by kind are those of release 1.2, cell for cell
and master for master: 34,449 logic gates, 21,889 buffers and inverters,
8,981 flops and latches, 608 hold delay cells, 2,208 tie cells, 82,113
fill and decap cells and 7 SRAMs (a count by master of the two final
DEFs, which are equal). The patch adds no cell; it connects 38 spares.

Power on the workload rose by 0.004 mW (73.945 to 73.949 mW, clock
power 12.145 mW in release 1.3). The spare flops were clocked in release
1.2 already, so the patch adds no clock load; the rise is the switching
of the patch's 40 new nets and the wire and pin load that it adds to 16
nets of release 1.2 and to the rerouted nets. It was not split further
by net.

The global route overflow of a layout routed in one run differs from
that of a fresh global route of its finished database, because the
fresh route starts without the detailed router's wires. Both the start
and the result were therefore routed again from scratch with the flow's
layer settings (``eco/route_overflow.tcl``): 63 tracks on the start, 57
on release 1.3. The metal stage's own incremental global route writes
no overflow figure; the layout tool warned that its congestion report
held the markers of an earlier route.

5 Masks
=======

``make mask-diff`` compares the release 1.3 GDS with that of release 1.2
layer by layer (the XOR of each layer, flattened). Seven layers change,
and every base layer, Metal1, Metal5, TopVia1, TopMetal1 and the layers
above are unchanged:

====================  ========  =========  ============
layer                 GDS       polygons   area um2
====================  ========  =========  ============
Metal2                10/0      1,145      111.053
Via1                  19/0      157        1.978
Via2                  29/0      306        6.610
Metal3                30/0      593        484.895
Via3                  49/0      80         2.888
Metal4                50/0      139        328.652
Via4                  66/0      2          0.072
====================  ========  =========  ============

The metal stage routes the patch's nets on Metal2 to Metal4. The two
Via4 cuts join new Metal4 branches to the Metal5 wires of two release
1.2 nets that the patch extends, ``_004195_`` at (255.4, 591.8) um and
``net1586`` at (937.9, 1253.3) um. The router also wrote four Metal5
shapes more than release 1.2 holds, all inside existing Metal5 wires,
so the Metal5 mask is unchanged.

6 Run release-1.3a: the first run, of 006990f
=============================================

A clean clone of 006990f ran ``make signoff`` at 8 threads. Synthesis,
the release 1.2 layout, its ECO and the check of the start took about
twelve minutes, the metal stage under a minute. The verdict was::

  SIGNOFF FAIL eqic-eco (not signed off): 29 passed; failed: rtl, record; not applicable: rebuilt, levels, faults

Every own check of release 1.3 passed and failed on its bad input, and
the copy's synthesized netlist was EQUIVALENT to its RTL. The record
check failed because ``runs/signoff.csv`` had no row of ``eqic-eco``
yet; the rtl check failed as its proof on the RTL as written did not end
at ``patience = 3`` (runs rtl-02 and rtl-03). ``make handoff``,
``make check-views`` and ``make sums`` ran on the same build: the views
read back as in release 1.2 (slow view 2 of 414 figures over 10 ps, both
pessimistic, ``m_sym_i[5]`` +12.5 ps and ``s_samp_ready`` +10.7 ps; fast
view none over, worst +5.9 ps), and the pin file ``eqic.pins`` had the
SHA-256 of the one written from the release 1.2 DEF
(``bc20bf2736ef38cd2d79b817287c92f4940bd9f0c578f2aaa310c063db914b89``).
A run of the whole sign-off with ``--record`` on that build wrote the
``eqic-eco`` rows of ``runs/signoff.csv``.

7 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero. They equal those of run
release-1.3a.

=====================================  ================================================================
file                                   SHA-256
=====================================  ================================================================
``eco-src/synth/eqic.v``               ``66d1b70eee66f65264453864ed3544b4f6f57f3f649dbcdfd03b95e709a33f16``
``metal/6_final.v``                    ``e736ecc5b119576cea27340b3f6bfce85acfd15387c7b0b04c1c45877570d984``
``metal/6_final.def``                  ``d390905c3373a51a9e5574b98b06ddd5f5321b7d7ce25de36de72856dcf58b7e``
``metal/6_final.gds``, dates zeroed    ``ef33f3974d2f2d354dd6943d545e43ae484e793112a12439a193957746de9238``
``handoff/eqic.pins``                  ``bc20bf2736ef38cd2d79b817287c92f4940bd9f0c578f2aaa310c063db914b89``
=====================================  ================================================================

The pin file has the digest of the one that ``flow/pin_file.py`` writes
from the release 1.2 DEF.

8 Open
======

Every target of release 1.3 is met. The items below stay open from
release 1.2 and are unchanged by the patch:

* Global route overflow and repair buffers above the fanout floor
  (``signoff/pending``: ``route:overflow``, ``route:repair_buffers``).
  The patch's own comparison meets its target: 57 tracks on a fresh
  global route against 63 on the start.
* Two figures of the slow Liberty view lie 12.5 and 10.7 ps above flat
  timing, both pessimistic (``views:read_back``), so ``make
  check-views`` exits 2 as for release 1.2.
* Mutant survivors 10 and 95, as in release 1.2.
* Release 1.2's own sign-off path (``make signoff-1.2``) was not run
  again on this machine; its start was rebuilt with release 1.2's
  digests in both release 1.3 runs.
