==========================================================
EQIC verification
==========================================================

1 Checks beside sign-off
========================

The sign-off command judges the testbench, equivalence, timing, the
layout and the decks. Five targets of the block are not measured there,
and the project checks them with its own scripts in ``checks/``. Each
is a make target, and each fails when its input is missing, when its
simulation or timer session ends early, or when its report lacks a line
that it must read. The checks are listed in the table below.

======================  ====================================  ==============================================  ==========================================
make target             runs                                  input                                           limit
======================  ====================================  ==============================================  ==========================================
``check-scan``          chain trace and shift simulation      final netlist, else the placed netlist          8 chains, every scan flop on one, no bit
                                                                                                              lost
``check-reset-x``       four-state simulation                 RTL, then the netlist of ``check-scan``         no unknown control output after reset
``check-update-loop``   RTL simulation of model scenarios     RTL at 5, 6 and 7 lanes                         14 cycles
``check-skew``          timer session at slow and fast        database with clock trees (``CLOCK_DB``)        150 ps between the trees at the crossings,
                                                                                                              port registers within 300 ps of the mean
``check-slices-final``  slice distance check                  final routed DEF                                2 rows
======================  ====================================  ==============================================  ==========================================

``make check-own`` runs all five, and ``make check-own-bad`` runs each
check on a broken input and passes only when every check fails with the
fault named (section 2).

1.1 Scan shift
--------------

The chains are traced in the netlist from ``scan_in[i]`` to
``scan_out[i]`` through buffers, inverters and delay cells. Every scan
flop must take its scan enable from ``scan_en``, chains 0 to 6 must be
clocked from ``clk`` and chain 7 from ``ctl_clk``, and a lockup latch may
stand only where the clock changes. Every flop other than the first and
second stages of a synchronizer must be a scan flop on exactly one chain.
The simulation then holds ``scan_mode`` and ``scan_en`` high, clocks both
domains at 20 MHz, and shifts a random pattern of twice the longest chain
through all chains at once. Each bit at ``scan_out`` is compared, in four
states, with the bit shifted in one chain length earlier. The netlist
runs with the kit's cell and SRAM models.

The placed netlist that the flow wrote after commit b83944b gave the
chains in the table below, with 26 synchronizer flops left plain, no
lockup and no inversion. Every bit compared was right. The same netlist
with the trial clock tree of section 1.4 (about 1,900 tree buffers) gave
the same result, so the simulation loses no bit behind a clock tree.

=======  ===========  =====  =============
chain    clock        flops  bits compared
=======  ===========  =====  =============
0 to 5   ``clk``      1187   1205 each
6        ``clk``      1188   1204
7        ``ctl_clk``  311    2081
=======  ===========  =====  =============

1.2 Four-state reset
--------------------

The testbench asserts ``rst_n`` and ``ctl_rst_n`` together, releases the
control reset first, writes the registers and a few taps, starts the
datapath and streams samples with random backpressure on the symbol
port. It then resets the datapath alone and the control side alone, each
in mid-traffic, and starts again after the datapath reset. From the
second edge after the first reset on, ``s_samp_ready``, ``m_sym_valid``
and the AXI ready and valid outputs must be known at every falling edge,
and the data and response outputs must be known while their valid is
high. The run fails if no beat, symbol, read or write response was seen.

The RTL of commit b83944b and the placed netlist of section 1.1 both
passed: 5,558 ``clk`` and 2,779 ``ctl_clk`` edges, 188 beats, 90 symbols,
22 read and 46 write responses, no unknown value.

1.3 Update loop
---------------

The loop of a frame is counted from the clock edge at which a lane's
product register takes the last equalizer product of chip 2f to the
edge at which a tap memory takes the first update write. The check also
requires the error register to load, and the first update operand to
load, between these two edges, so that the write carries the new error.
The events are read at the lanes and tap memories, independently of the
frame sequencer's own counter, whose value at the write is printed beside
it. Every frame with the equalizer active is measured, and a frame
without a write fails.

The scenarios are those of the core unit tests (2,000 chips, seed 1,
once plain and once with a commit and tap-window reads). On the RTL of
commit b83944b every frame gave the same loop, as the table below gives.

=====  ======================  =================  =================
lanes  frames measured (each)  loop (this check)  sequencer counter
=====  ======================  =================  =================
5      980                     9 cycles           8
6      980                     10 cycles          9
7      980                     11 cycles          10
=====  ======================  =================  =================

The sequencer's counter starts at the collection of the partial sum,
so it reads one cycle less than this check.

1.4 Clock skew
--------------

The timer reads the database at one corner per session, with propagated
clocks and estimated parasitics (or a SPEF given as ``CLOCK_SPEF``), and
without derates or the source latency of ``ctl_clk``, so that only the
trees are measured. It reports for each clock the arrival at every flop
(minimum, mean, maximum and their spread), the mean arrival at the
registers on paths between the clocks, the spread of the port registers
around their clock's mean arrival, and the utilization.

The check fails in two cases:

* The mean arrivals of ``ctl_clk`` and ``clk`` at the crossing registers
  differ by more than 150 ps. The difference adds, on every crossing
  path, to the 150 ps source-latency window that the constraints give the
  divider outside the block, and 150 ps keeps the sum within the 300 ps
  that sign-off allows port registers around the mean arrival.
* A register on a data port of either stream or of the control port lies
  outside 2% of its clock period or 300 ps of its clock's mean arrival,
  whichever is wider (300 ps for both clocks).

The flow's clock tree stage had not yet written a database when this
check was written, so it has no result on the block yet. It was run on a
trial tree built from the placed layout of section 1.1 outside the flow,
with four delay cells and a buffer added by hand at the ``ctl_clk`` root.
There the difference was -69 ps at the slow corner and -38 ps at the
fast one, and the port registers lay within 48 ps of the mean. Without
the padding it was -2.48 ns, and the check failed.

1.5 Slice placement
-------------------

``check-slices-final`` runs the slice distance check of the layout flow
on the final routed DEF, against the slot record that the slice script
wrote at placement. No scripted register may lie more than two rows from
its slot. It has not run yet, because no routed DEF exists.

2 Bad inputs
============

Each check was seen to fail on the broken inputs listed in the table
below, which ``make check-own-bad`` builds from the same inputs as the
checks and runs again.

======================  ===========================================================  ==============================================
check                   bad input                                                    failure seen
======================  ===========================================================  ==============================================
``check-scan``          scan data pin of the middle stitched flop tied low           chain 5 broken, its 1,187 flops on no chain
``check-scan``          test enable of the lane 0 clock gate tied low                chain 0: 1205 of 1205 bits wrong
``check-reset-x``       reset synchronizers without their asynchronous reset         ``s_samp_ready`` unknown at cycle 2
``check-update-loop``   limit lowered to 8 cycles                                    worst loop 10 cycles, above 8
``check-skew``          three delay cells added at the ``ctl_clk`` root              insertion delays differ by more than 150 ps
======================  ===========================================================  ==============================================

No input exercises the lockup rule of ``check-scan``, because no chain
of the block changes clock. The bad input of ``check-skew`` was built
from the trial tree of section 1.4, and ``check-slices-final`` has no bad
input of its own.
