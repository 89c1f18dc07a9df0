==========================================================
Run place-04: reset release per region
==========================================================

1 Cause
=======

Run place-03 (commit 34e6206) missed setup by 1.630 ns after detailed
placement. The worst path was the recovery check from the single datapath
reset synchronizer, ``u_reset_sync_dp``, whose output drove about 8,000
reset pins across the south stack. Placement repair had strung its net
into long chains of buffers, and the miss moved between 0.3 and 1.6 ns
from one placement to the next.

2 Fix
=====

Commit b83944b gives each lane, the sample windows, the lane reduction
and the despreader a reset synchronizer of its own, placed with the
registers that it releases. The regions leave reset within one cycle of
each other, which no function can see because the tap clear of 64 cycles
follows and nothing runs before START. The scan swap and the floorplan
check take every reset synchronizer out of the chains. The layout
settings were those of place-02.

3 Results
=========

The figures after detailed placement at the slow corner in ``func``,
with ideal clocks, 5% derates and 220 ps of setup uncertainty, are given
in the table below. Hold was not yet repaired.

==========  ===============  ===============
figure      place-03         place-04
==========  ===============  ===============
setup WNS   -1.630 ns        -0.124 ns
setup TNS   -171.2 ns        -0.373 ns
hold WNS    -0.557 ns        -0.608 ns
cells       49,812           49,662
==========  ===============  ===============

The worst setup path is now a data path inside the lane reduction, from
the sequencer's collect stage to the adder tree, and it is within 1.7%
of the period::

  Startpoint: u_frame_sequencer.collect_stage_q[5][9]$_DFF_PP0_
  Endpoint: u_lane_reduce.tree_q[0][26]$_DFFE_PP0P_
                                      -0.124   slack (VIOLATED)

The reset release of the window region still passes through a chain of
about 50 buffers that placement repair built, and meets recovery with
0.445 ns to spare. The global route estimate left 3,670 tracks of
overflow, gathered at the pin edges of the cancelled buffers. Both were
taken up in the routing runs.
