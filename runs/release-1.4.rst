==========================================================
Run release-1.4: the release 1.4 layout from a clean clone
==========================================================

Release 1.4 is a base-layer revision with the function of release 1.3,
built again from the RTL, whose one change is the clock gating of the
register banks that do not load (specification, section 8.4). Release
1.4 is commit 48bba13.

1 What was run
==============

A clean clone of 48bba13, placed beside the project's own checkout so
that sign-off compared the locked limits and the locked testbench, ran
with its build folder outside the clone, with sign-off 1.6d:

* ``make signoff``: every stage from synthesis to the GDS of the ECO
  stage at 8 threads, the whole sign-off of ``eqic``, every own check and
  its bad input, the gate checks and their bad inputs, and the
  equivalence of the synthesized netlist with the RTL;
* ``signoff run signoff/eqic.toml --release`` into a folder of its own;
* ``make handoff``, ``make check-views`` and ``make sums``.

CI (``.ci/run``, which runs ``make test`` with an empty HOME) ran from a
clean clone of 48bba13 and passed (exit 0, 12.9 minutes).

2 Verdicts
==========

The verdict lines of the runs were::

  make signoff          SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        PASS every own check failed on its bad input
                        PASS the gate checks caught the moved gate and the late enable
                        Verdict: EQUIVALENT (exit 0); no make error, 52.0 minutes
  --release             SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        63.6 minutes, beside make signoff's last steps and the views
  make handoff          exit 0
  make check-views      FAIL slow view 215 of 414 over, fast view 36 of 414 over (section 7)
  make sums             exit 0

Every own check passed on the final netlist and DEF of the run: the
scan check (eight chains, 1,221 or 1,222 flops on each ``clk`` chain and
351 on ``ctl_clk``, 167 of 167 gates with their test enable on
``scan_en``, 2,460 shift cycles with no wrong bit), the reset X check
on the RTL and the final netlist, the update loop, the clock skew, the
slice check (3,064 slots, none beyond two rows), the spare check (704
spares in 64 groups, unused), the reset crossings and both gate checks;
each failed on its bad input. The rtl check's proof on the RTL as written
ended in both sign-off runs (226 of 29,133 compare points on its random
cycles, no optimised read), in 2,557 s and 3,803 s. The record check
compared the run's figures with ``runs/signoff.csv``, written by run
route-27 on the same layout, 16 of 16 items. The check lines are in
``runs/release-1.4-signoff.txt``.

3 Release 1.4 against route-24
==============================

The final DEF of this run equals that of run route-27 (SHA-256 of both
``052e2397c6f16fb5...``), so the figures of ``make account`` and
``make gated-share`` on route-27 are those of the release. The table
below sets them against route-24, the layout of releases 1.2 and 1.3
(``runs/route-24.rst``).

==================================  ==============  ==============
figure                              route-24        release-1.4
==================================  ==============  ==============
cells at synthesis (sign-off)       51,069          47,473
clock gates                         62              167
setup slack, func, slow             +0.389 ns       +0.436 ns
hold slack, fast                    +0.105 ns       +0.096 ns
setup before the ECO, slow (flow)   +0.315 ns       +0.342 ns
hold after the ECO, fast (flow)     +0.111 ns       +0.111 ns
clk arrival, port registers, slow   2.169 ns        2.386 ns
port register skew, slow            97 ps           84 ps
global route overflow               71              37
tree cells                          1,650           1,801
hold-delay cells                    1,287           1,613
repair buffers                      14,135          12,993
cell area, routed                   1,130,854 um2   1,103,550 um2
wire length                         4,123,080 um    4,027,910 um
static IR drop                      1.73 mV         1.92 mV (0.16%)
power, workload                     73.95 mW        51.52 mW
==================================  ==============  ==============

Release 1.3 (run release-1.3b) added 38 spare cells on the metal layers
of route-24 and drew 73.949 mW; its slack figures are those of
route-24.

4 Power by group and by unit
============================

``make account`` on route-27, with sign-off's power of this layout,
gives the power on the workload by group in the table below.

=======================  ========  ===========
group                    route-24  release-1.4
=======================  ========  ===========
clock tree and gates     12.14 mW  6.66 mW
flops                    32.09 mW  17.05 mW
SRAMs                    11.00 mW  10.49 mW
other logic              12.06 mW  11.47 mW
repair buffers           6.49 mW   5.74 mW
hold-delay cells         0.11 mW   0.07 mW
total                    73.95 mW  51.52 mW
=======================  ========  ===========

The saving, 22.43 mW, exceeds the account's estimate of 16.28 mW (run
account-02). The estimate counted only the clock pins of the flops and
the leaf cells below each gate. The flops' power fell by 15.04 mW, the
clock tree's by 5.48 mW, the logic's and repair buffers' by 1.34 mW and
the SRAMs' by 0.51 mW; what part of the logic's fall comes from
registers that now hold between loads was not measured. By unit, the lanes draw 24.24 mW
(9.66 mW in their flops), the tap memory SRAMs 9.96 mW, the clock tree
5.97 mW and the frame sequencer 3.24 mW; every other unit draws less
than 1.5 mW.

``make gated-share`` counted the open edges of every gate on the
workload run of the RTL: 81.1% of the flop clock edges of the layout
are held back, against 43.5% for the RTL of 57bed0c with its 62 gates.

5 Enable paths and the clock tree
=================================

The enable of every gate has setup slack at the slow corner, the worst
+0.831 ns, from the input ``s_samp_valid`` into the skid tail gate of
the sample port; one enable has less than 1 ns, 21 less than 2 ns
(``make check-gates`` on this run's sign-off tables). The ten worst are
given in the table below. Five of them start at the datapath reset
synchronizer, whose output reaches each gate's reset term through the
reset tree of 2,922 sinks, and three at the input ``s_samp_valid``.

=========  ==========================================  ===================================
slack ns   gate                                        start point
=========  ==========================================  ===================================
+0.831     ``u_sample_port.u_gate_skid_tail``          ``s_samp_valid``
+1.017     ``u_sample_port.u_gate_skid_head``          ``s_samp_valid``
+1.187     ``u_gate_frame``                            ``u_reset_sync_dp.sync_q``
+1.286     ``u_gate_pending``                          ``flush_q``
+1.297     ``g_tap[0].u_tap_memory.u_gate_read_data``  ``u_reset_sync_dp.sync_q``
+1.299     ``u_tap_service.u_gate_sequence``           ``u_reset_sync_dp.sync_q``
+1.326     ``g_tap[1].u_tap_memory.u_gate_read_data``  ``u_reset_sync_dp.sync_q``
+1.481     ``u_gate_frame_flags``                      ``u_reset_sync_dp.sync_q``
+1.516     ``u_gate_port_position``                    ``s_samp_valid``
+1.836     ``u_code_generator_nb.u_gate_state``        ``u_frame_sequencer.row_q[1]``
=========  ==========================================  ===================================

Every gate stands within 50 um of the box of its flops, the median
10.9 um from their centroid.

The tree builder reported the ``clk`` tree's skew at 136.9 ps against
its bound of 150 ps. Without derates, the flops are clocked 2.245 to
2.489 ns after the pin at the slow corner (mean 2.387 ns), and the 22
SRAM clock pins at 1.308 to 1.479 ns, about 1.0 ns before the flops as
the plan gives. The project's skew check, on the
routed extraction, gives the ``clk`` flops 2.418 to 2.571 ns at the slow
corner (153 ps apart) and 1.126 to 1.241 ns at the fast one; the
``ctl_clk`` registers of the crossings are clocked 33 ps (slow) and
79 ps (fast) before the 780 ``clk`` registers that they exchange data
with, within its 0.150 ns. Sign-off reads the port register skew of
``clk`` at 84 ps and the mean arrival at its port registers at 2.386 ns
(slow), 1.517 ns (typical) and 1.006 ns (fast).

6 Hold-delay cells and the ECO
==============================

The layout holds 1,613 hold-delay cells against route-24's 1,287: 367
on port paths, 290 on scan shift paths, 13 at SRAM inputs and 943
between flops, of which 514 end at top-level registers, 167 at the AXI
registers and 137 at the code generators. The tree builder's repair
added 744 and global routing's 742; the ECO added 127 and ended with
setup +0.342 ns at the slow corner and hold +0.111 ns at the fast one
(flow's extraction). The cells draw 0.07 mW.

7 Hand-off views
================

``make handoff`` wrote the views from the final database; the pin file
``eqic.pins`` has the SHA-256 of releases 1.2 and 1.3
(``bc20bf2736ef38cd2d79b817287c92f4940bd9f0c578f2aaa310c063db914b89``).
``make check-views`` read the abstract back with every check passing,
found flat timing of each corner equal to sign-off at all 53,892
endpoints, and failed on the Liberty views::

  FAIL  slow view within 10 ps of flat: 215 of 414 over, 106 of them optimistic, worst +20.7 ps at m_sym_q[5] output setup
  FAIL  fast view within 10 ps of flat: 36 of 414 over, 0 of them optimistic, worst +11.8 ps at scan_out[3] output setup

Release 1.3 had 2 of 828 over, both pessimistic. At the slow corner the
pessimistic figures are output setups of the symbol bus and the scan
outputs, about 20 ps late; the optimistic ones are 32 output holds of
the same outputs and 74 input setups, up to 12.9 ps. For each, the
check splits the difference into the extraction's part (about 1 ps)
and the view's (the rest), so it lies in the view writer's model, not
in the parasitics. Its cause was not found in this release; the
integration notes (section 1.6) tell the chip to time the block flat
with the hand-off netlist and SPEF, or to keep 21 ps of margin at the
ports.

8 Release files
===============

The checksums below come from the build folder of the clean clone
(``make sums``). The GDS digest is that of ``flow/gds_digest.py``, with
the dates of its headers set to zero, over its 8,615,996 records.

=====================================  ================================================================
file                                   SHA-256
=====================================  ================================================================
``synth/eqic.v``                       ``167dbd2df8f488847f0dffb564f6bd41ce0b7ef6ba53a4c638345cff3e8af1a2``
``eco/6_final.v``                      ``803dfb70d48bfba01afcc878aa5510bd3bbcddc7cc43adbad0e0d7a41a28a2ab``
``eco/6_final.def``                    ``052e2397c6f16fb57c4ee53eda34836afa9c7803ed44535d50f117c37557cb1d``
``eco/6_final.gds``                    ``167c90e6a7e0b51a832f9ee8e0659f542c541c67c42322bf32ed513eb3817b56``
=====================================  ================================================================
