==========================================================
Run route-02: first sign-off run of a routed layout
==========================================================

1 Cause
=======

Run route-01 left two faults: a tree inverter with the name of its own
net, and a Metal1 rail under tap memory 2 without vias. Both were
mended (new names, SRAM grid halo of 1 um), and the layout was built
again from synthesis to the ECO stage. The power grid step then gave no
warning of rails without vias, and the final report read a worst static drop of
3.3 mV on VDD and 4.0 mV on VSS, against 29.6 mV before.

A trial beside it (route-02-metal3-040 in the table of runs) kept back
40% of the Metal3 tracks in global routing instead of half. The
overflow left over the lanes was horizontal and four fifths of it lay
on Metal3. The trial overflowed by 248 tracks against 598, and detailed
routing still ended without markers.

2 Results
=========

The layout routed without markers and the ECO stage ended at a setup
slack of 0.090 ns and a hold slack of 0.110 ns on its own extraction.
The sign-off run (``signoff run signoff/eqic.toml -D build=build/backend
-D variant=eco``) found the faults below and was stopped during the
decks, because every gate-level test had failed.

==============  ===============================================================
check           first lines of the report
==============  ===============================================================
structure       8 unread inputs not listed under [[allow]]: s_axi_araddr[0],
                s_axi_araddr[1], s_axi_awaddr[0] ...; 1 net with drivers that
                can fight: scan_out[0]
equiv           2 of 8647 registers' next states differ from the synthesised
                netlist: u_frame_sequencer.collect_stage_q[0][3],
                u_frame_sequencer.lane_stage_q[2][3][5]
gatesim         every test of the final netlist fails, e.g. test=workload:
                2145 check failures
electrical      2 ports meet logic with no buffer or pad between: scan_out[0],
                scan_out[3]
slack           setup/func/slow_1p08V_125C: -0.539 ns, 5 endpoints;
                output_hold/func/fast_1p32V_m40C: -0.137 ns, 41 of 75 ends
==============  ===============================================================

Lock, design, size, placement, bench, grid, crossings, antenna,
coverage, parasitics, corners, macros, sdc and routing passed. Power
and drop could not run, because the workload failed on the final
netlist.

3 Diagnosis
===========

The scan stitch disconnected each ``scan_out`` port from its tied net
but left that net with the port's name where the tie cell also fed
other loads. The flow's own netlist renames it, but a netlist written
from the DEF joins the tie cell to the port again::

  - scan_out[0] ( _082361_ L_LO ) ( rebuffer1703 A ) + USE SIGNAL
  - u_frame_sequencer.lane_stage_q\[1\]\[3\]\[5\] ( PIN scan_out[0] ) ( ... Q ) ( ... D )

So the last flop of chain 0 fought a tie cell in the final netlist,
which explains the equivalence, the gate-level tests and the drivers
item at once.

The setup miss is a path from the regeneration window to lane 3 with a
``sg13g2_buf_1`` and an ``and4_1`` each driving about 229 fF::

  4  228.9368  1.1818  0.9767  4.1859 v rebuffer5484/X (sg13g2_buf_1)
  1  229.1471  1.4491  1.3103  6.6970 ^ _066321_/X (sg13g2_and4_1)
                                          -0.5385   slack (VIOLATED)

Both extractions give the same 0.194 pF on the first net, but sign-off
times the slow corner with 12% more capacitance than the kit's rules
(max RC), and weak cells on long wires lost 0.6 ns to it. The flow had
timed it with nominal capacitance.

The output hold misses come from the source latency window of ctl_clk
(-0.150 to +0.150 ns). The layout tool removes that window as common to
the launch register and the reference pin of a ``s_axi_*`` output
(clock reconvergence pessimism 0.374 ns), while sign-off keeps it, so
the flow saw +0.139 ns where sign-off saw -0.137 ns.

4 Fixes
=======

The scan stitch renames the old port net and puts a port buffer on
every scan input and output. The unread AXI address bits and strobes
are listed under [[allow]] with their reason. The ECO stage now
extracts with rules whose capacitance is scaled by 1.12, and pads the
control port outputs until they meet hold by the window of 0.30 ns and
the hold margin. These went into run route-04.
