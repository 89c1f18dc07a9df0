==========================================================
EQIC verification
==========================================================

1 Checks beside sign-off
========================

The sign-off command judges the testbench, equivalence, timing, the
layout and the decks. Five targets of the block are not measured there,
and it leaves reset-domain crossings to the project. The project checks
these six with its own scripts in ``checks/``. Each
is a make target, and each fails when its input is missing, when its
simulation or timer session ends early, or when its report lacks a line
that it must read. The checks are listed in the table below.

==========================  ====================================  ==============================================  ==========================================
make target                 runs                                  input                                           limit
==========================  ====================================  ==============================================  ==========================================
``check-scan``              chain trace and shift simulation      final netlist, else the placed netlist          8 chains, every scan flop on one, no bit
                                                                                                                  lost
``check-reset-x``           four-state simulation                 RTL, then the netlist of ``check-scan``         no unknown control output after reset
``check-update-loop``       RTL simulation of model scenarios     RTL at 5, 6 and 7 lanes                         14 cycles
``check-skew``              timer session at slow and fast        database with clock trees (``CLOCK_DB``)        150 ps between the trees at the crossings,
                                                                                                                  port registers within 300 ps of the mean
``check-slices-final``      slice distance check                  final routed DEF                                2 rows
``check-spares-final``      spare cell check                      final routed DEF                                every spare at its place, tied and open
``check-reset-crossings``   structural search                     final netlist, in CI the synthesized one        no register samples an asynchronous
                                                                                                                  clear of another reset
==========================  ====================================  ==============================================  ==========================================

The spare cell check is not one of the six. It holds the spare cells of
the final layout to the record of the spare script (section 1.7).
``make check-own`` runs all seven, and ``make check-own-bad`` runs each
of the six on a broken input and passes only when every check fails with
the fault named (section 2).

Two more checks stand beside these. ``make equiv-placed`` proves the
last netlist of the flow through global placement equal to the RTL with
every x of the reference left free, so that an x can only make the proof
fail, in two steps: the synthesized netlist against the RTL, and the
placed netlist against the synthesized one register by register (the
tools' description gives why the chain claims what a direct proof
would). CI and ``make signoff`` run it. ``make check-views`` reads the hand-off views back and
holds them to flat sign-off timing (integration notes, section 1.3).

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
runs with the kit's cell models and the testbench's SRAM models (section
8.1), which replaced the kit's SRAM models with the memory self-test.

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
third ``ctl_clk`` edge after the first reset on, when both synchronized
resets have acted, ``s_samp_ready``, ``m_sym_valid``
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
its slot. ``make signoff`` runs it on the final DEF of release 1.2
(run release-1.2b) and on the patched final DEF of release 1.3 (section
9), where it passed.

1.6 Reset crossings
-------------------

A register with an asynchronous clear changes through its clear arc,
which static timing does not cover, and a reset port changes at any
time. ``checks/reset_crossings.py`` reads a gate-level netlist and the
cells' Liberty functions, holds ``scan_mode`` and ``scan_en`` low, and
follows every such change through the logic that it can pass. Each
register, clock gate or macro input that it reaches must be cleared by
the same reset port, be reset synchronously from the same clock-launched
root as the clear, or be the first stage of a synchronizer. Anything
else is listed as a crossing, and the check fails. The inputs of the
tap memories and chip buffers may take a clear of the datapath reset,
because the memories are cleared and the buffers flushed after it.

The check also follows each change to the output ports. With the
clock-launched root of the clear held at its asserted value, every
output port that the change reaches must be constant. The symbol data
ports pass when ``m_sym_valid`` is held low, because they count only
while it is high, and the scan outputs are not judged in functional
mode. The netlist synthesized from the RTL of release 1.4 fails it on
``m_sym_valid`` and the 24 symbol data ports, whose valid fell only
through the clears of the symbol FIFO and of ``clearing_q``.

The netlist synthesized from the RTL of commit a6d7d50 (the first
freeze) gave 664 crossings. Examples are the datapath's position and tap
read data sampled on ``ctl_clk``, and the shadow, request and tap address
registers of the control domain sampled on ``clk``. The netlist of the
RTL of commit efb7864 gave none, and synchronizer first stages only.

1.7 Spare cells
---------------

``flow/check_spares.py`` reads a DEF, the record that the spare script
writes at placement and the slot record of the slice script. Every
recorded spare cell must be in the layout, of its cell, at its place and
orientation and FIRM, at least 2.4 um from every slice column and clear
of the SRAMs' 25 um pin strips and 10 um edges. Its inputs must be on
its own group's tie cells, at most eight to a tie, its outputs open and
a flop's clock pin on its recorded clock port. No spare cell may lie
outside the record. CI runs it on the placed DEF (``check-spares``), and
``make check-own`` on the final one (``check-spares-final``). The placed
check of the flow also fails a spare without dont_touch, or a spare flop
with it. Run spares-01 passed it on the DEF of every stage.

2 Bad inputs
============

Each check was seen to fail on the broken inputs listed in the table
below, which ``make check-own-bad`` builds from the same inputs as the
checks and runs again.

==========================  ===========================================================  ==============================================
check                       bad input                                                    failure seen
==========================  ===========================================================  ==============================================
``check-scan``              scan data pin of the middle stitched flop tied low           chain 5 broken, its 1,187 flops on no chain
``check-scan``              test enable of the lane 0 clock gate tied low                chain 0: 1205 of 1205 bits wrong
``check-reset-x``           reset synchronizers that never take the reset                ``s_samp_ready`` unknown at cycle 5
``check-update-loop``       limit lowered to 8 cycles                                    worst loop 10 cycles, above 8
``check-skew``              three delay cells added at the ``ctl_clk`` root              insertion delays differ by more than 150 ps
``check-reset-crossings``   run flag of the datapath given the datapath's clear again    ``u_axi_regs.running_q`` listed as a crossing
``check-reset-crossings``   reset term of ``m_sym_valid`` tied high                      ``m_sym_valid`` listed, not held by the reset
``check-spares``            one spare on a slice column, one loose, one removed and one  all four named
                            driving a net (``check-spares-bad``, in CI)
==========================  ===========================================================  ==============================================

No input exercises the lockup rule of ``check-scan``, because no chain
of the block changes clock. The bad input of ``check-skew`` was built
from the trial tree of section 1.4, and ``check-slices-final`` has no bad
input of its own. ``check-spares-final`` runs the script of
``check-spares``, whose bad input CI builds from the placed DEF.

3 Mutants
=========

The mutant check of sign-off changes one bit of the RTL at a time (an
operator, a condition, a constant, a register bit or a lost reset) and
runs every testbench run against each change. It draws 30 mutants over
all modules and 20 more in control logic. A mutant is caught when a run
fails or hangs.

On the RTL of commit a6d7d50, the testbench without
``+test=commit_wrap`` left seven survivors, four of the 30 and three of
the 20. They are listed in the table below with the run that now catches
each, or the reason that none can. The numbers are those of the draw.
With ``+test=commit_wrap`` added, ``signoff run signoff/eqic.toml --only
design,bench,mutants`` on the same RTL caught 26 of 30 and 19 of 20, and
the twelve runs took 9.5 s of simulation.

======  ======================  ========================================  ======  ===================================
number  unit                    change                                    caught  run, or the reason for none
======  ======================  ========================================  ======  ===================================
8       ``sample_window``       ``regen_window_q`` never reset            no      no effect at any port (3.2)
15      ``sram_2p_256x32`` of   ``read_active`` stuck at 1                no      no effect while ``scan_mode`` is
        cancelled buffer 0                                                        low (3.3)
17      ``reset_sync`` of       ``sync_q`` stuck at 1, so the lane is     no      no effect at any port (3.4)
        lane 4                  never reset
23      ``despreader``          ``feed_tag_q != TAG_IDLE`` stuck at 1     yes     every run, symbol latency (3.5)
                                in ``in_flight``
93      ``lane`` 3              ``!rst_n`` stuck at 1 in the clock gate   no      no effect at any port (3.6)
                                enable
98      ``despreader``          load condition of ``nb_hold_mask_q``      yes     ``+test=commit_wrap``
                                stuck at 1
107     ``eqic``                ``position_q[12]`` stuck at 0             yes     ``+test=commit_wrap``
======  ======================  ========================================  ======  ===================================

The RTL of commit f118d72 moved the draw. The clean rebuild of commit
4ee5adb (``runs/signoff-clean.rst``) caught 27 of 30 and 19 of 20. Its
four survivors are the same changes as 8, 15, 23 and 93 above (now
numbers 8, 16, 24 and 94), for the same reasons, and the lane reset of
number 17 was not drawn.

With the symbol latency check of section 7, run bench-latency
(``signoff run signoff/eqic.toml -j 4 --only design,bench,mutants`` on
the RTL of commit 2e27ba5) caught 28 of 30 and 19 of 20, with three
more of the 20 proved equivalent. The transform start (number 24 in
this draw) is caught by ``+test=start_pos``, whose log gives::

  CHECK FAILED (start_pos): symbol 0 (code 1) not taken by cycle 3915, 169 cycles after beat 53

The three survivors are numbers 8, 16 and 94, the changes of 8, 15 and
93 above. The twelve runs took 8.8 s of simulation.

The clock gating of release 1.4 moved the draw again. On the RTL of
commit ed13136, ``signoff run signoff/eqic.toml -j 4 --only
lock,design,bench,mutants`` passed both bars and left the three
survivors in the table below.

======  ======================  ========================================  ======  ===================================
number  unit                    change                                    caught  run, or the reason for none
======  ======================  ========================================  ======  ===================================
10      ``sample_window``       ``regen_window_q`` never reset            no      no effect at any port (3.2)
100     ``tap_service``         ``tap_req && !clearing && !ack_q`` stuck  no      no effect at any port (3.7)
                                at 1 in the load of ``half_q``
108     ``eqic``                ``start_run`` stuck at 1 in the load of   no      no effect while ``scan_en`` is
                                ``srv_x_frame_q``                                 low (3.8)
======  ======================  ========================================  ======  ===================================

The RTL of release 1.5 (commit 0f487f0) removed the run control's parked
start, which renumbered the draw by one from 101 on. ``signoff run
signoff/eqic.toml -j 8 --only lock,design,bench,mutants,coverage`` on it
passed both bars with the same three survivors, the start load of
``srv_x_frame_q`` now number 107.

3.1 Commit at the frame wrap
----------------------------

``+test=commit_wrap`` starts 120 chips before the serving radio frame
wraps (``START_POS`` 38280), with the neighbor 17 chips ahead of the
serving cell. A commit is armed for slot 0 after 40 beats and is taken
at the first chip of the new radio frame. It keeps both cells and their
code states, loads the other neighbor bank with the channel scaled by
about 7/8, and takes the lowest code out of ``NB_MASK``, so the number
of decided codes drops from three to two. The run goes on for 4,336
chips after the commit, through the boundary of slot 1, which must set
``BOUNDARY_MISSED``. Every symbol received is compared with the model's
4,155, of which only the last two serving blocks may be missing.

The twelve runs with this one also passed in the four-state simulator
(seeds 1 and 2) and in Verilator from random start states
(``+verilator+rand+reset+2``, seeds 5, 9, 13 and 21).

Two survivors are caught by this run.

* A neighbor offset of 1 modulo 16 makes the neighbor block before the
  commit chip a single chip. That chip reaches the despreader while the
  full block before it is still being transformed, so it waits in the
  input register while the commit chip, with the new mask, is at the
  head of the neighbor queue. Mutant 98 reloads the mask register during
  the wait and decides the single chip with the new mask. The commits of
  the other runs have offsets of 3 to 10 modulo 16, where the last chip
  before the commit chip follows others into an open block and never
  waits. The symbols differ from symbol 105 on.
* Mutant 107 loses bit 12 of the input position, which a commit loads
  into the serving code generator. No carry passes bit 12, so bits 15:13
  keep their ``START_POS`` value (100) and the position never equals
  38399. The commit at position 0 then loads 34304, and the generator
  restarts the serving code 4,096 chips after the commit instead of
  38,400. The symbols differ from symbol 3960 on. Without a frame wrap
  before the commit, the shortest run that shows this mutant commits at
  slot 12 (position 30720, bit 12 set) and runs 7,680 chips to the wrap.

3.2 Regeneration window reset
-----------------------------

The regeneration window is read only by regeneration operations, which
run from frame 14 of a run. The window shifts by two chips at row 2 of
every frame. In frames 0 to 13 the pair shifted in is zero, because the
regeneration pair is gated by the frame's regeneration flag, which is
latched at every frame start and is clear before frame 14. The window
holds nine chips, so from frame 5 of every run it holds only zeros,
whatever it held before. A datapath reset and a STOP both restart the
frame count at 0, so frame 14 reads the same window with or without the
reset.

3.3 Cancelled buffer read enable
--------------------------------

The 2P macro registers its read data at the clock edge. A pop at edge
``t`` reads the word at the read pointer in both versions. The output
register of the chip buffer takes it at edge ``t+1``, and the cancelled
stage takes it at edge ``t+2``, the only edge at which the stage loads
from that pop. The extra reads of the mutant change the output register
from edge ``t+2`` on, and the stage loads again only after the next pop,
which reads the same address in both versions. The flag that zeroes
words not yet written does not depend on the macro.

With ``scan_mode`` high, the design holds the macro's enables off while
the mutant still reads, so the cancelled samples of a run in scan mode
differ. The specification gives no result for traffic in scan mode, so
the testbench holds ``scan_mode`` low and no check can be written.

3.4 Lane reset
--------------

Without its reset, lane 4 keeps its registers through a datapath reset,
and after a start from all ones it holds ones until its first
operation. Every register of the lane falls into one of four groups:

* the valid flags and operation bits follow the frame sequencer, whose
  own reset clears them, so they are zero two cycles after ``rst_n``
  falls and the lane clock stops;
* the operand, product and update registers load on every lane clock
  edge of an operation before it uses them;
* the tap copy loads at every tap read, and every use follows a read;
* each accumulator group starts from zero at its first operation.

The lane's results leave only through the lane reduction, which
collects on the sequencer's rows, and through the tap memories, which
write only on the sequencer's write rows. No row runs before the next
START, and the tap clear of 64 cycles overwrites every tap word. In scan
mode the synchronizer is bypassed, so the mutant changes nothing there
either.

3.5 Transform start
-------------------

In the design, a block may start the transform at once when nothing is
in flight. In the mutant it waits for step count 0, as blocks do back to
back under load, and the transform steps on while idle with idle tags,
so nothing more leaves it. Each cell's blocks wait in their own
collection, so the order of serving blocks and of neighbor blocks is
kept, and every symbol, decision and regenerated chip is the same. Only
the cycle at which a block leaves moves, by up to 15 cycles, and the
mutant still meets the 54-cycle frame in the sustained workload.

The interface description now bounds the symbol latency (section 1.1),
and the design reaches that bound exactly while the source offers every
beat at once. A serving block that waits for step count 0 therefore
breaks it whenever the idle count is not 0 when the block closes.
While frames run back to back, the eight frames between two serving
blocks take 432 cycles, a multiple of 16, so every block of such a
stretch waits the same number of cycles, and only a run whose count
happens to be 0 at each block can pass. In the copy of the RTL with
this change, all twelve runs failed at their first symbol, and the
workload run found every symbol late, by up to 4 cycles (run
bench-latency-bad, section 7).

3.6 Lane clock gate
-------------------

With the gate of lane 3 always enabled, the lane's registers also load
in idle cycles. The valid flags load zero there, which they already hold
when the design stops the clock. The accumulators load only on a valid
accumulation and the tap copy only on a valid read, so both hold as in
the design. The operand and product registers take other values while
idle, but every operation loads them again before they are used. The
update register loads on every edge, and the tap memory writes it at the
edge after it loads, before the mutant can change it. The operation bits
take other values while idle too, and they act only through the product
register or with a valid flag. No value that leaves the lane differs.

3.7 Tap half select
-------------------

In the mutant, ``half_q`` of the tap service loads the half bit of
``TAP_ADDR`` at every edge in ``IDLE`` at which the address has its
window, whether or not a request is waiting. The register is read only
in ``WAIT_DATA``, where it selects the half of the read word for
``rdata_q`` and the half that a write replaces in ``merged_q``.
``WAIT_DATA`` is entered only from ``IDLE`` with the whole condition
true, and at that edge both versions load ``half_q`` from the same
address. No state after it loads the register, so it holds the same
value at every read. The argument does not use the gate of the
sequence, so it also holds with ``scan_en`` high.

3.8 Serving frame state during a commit
---------------------------------------

``srv_x_frame_q`` is the x state that the serving code generator loads
when it steps on from position 38399. Its bank is behind
``u_gate_active``, which is open at START and while a commit is in
flight. The mutant loads ``SRV_X_FRAME`` from the shadow register at
every open edge, not only at START. From the edge after a commit is
taken until the equalizer switch (frame ``fc + 20``) it therefore holds
the shadow value, which is the committed one or one written after
``COMMIT_DONE``. At the switch both versions load the pending value,
and the gate then closes. A commit ended by STOP leaves the shadow value
in the mutant, but no frame runs before the next START, which loads the
shadow value in both.

Between the commit and the switch, the generator steps only through
chips before the commit chip, and it loads the state of the commit chip
at the end of frame ``fc + 19`` instead of stepping into it. The lead of
the input over the generator is bounded by the 256 words of the chip
buffers, far less than the 2,560 chips of a slot. Every commit chip is
at a slot boundary and is the first chip of its frame, because
``START_POS`` is even. None of these steps therefore leaves position
38399, and the only one that could, into position 0 at a commit for
slot 0, is replaced by the load. The top-level unit bench was run on a
copy of the RTL with this change, with a commit at slot 0 from
``START_POS`` 38000 that carries a new ``SRV_X_FRAME``. The mutant's
register took the new value at the edge after the commit was taken and
the design's at the switch, no step from position 38399 fell between,
and every symbol matched the model.

With ``scan_en`` high the gate is always open, so the mutant loads the
shadow value at every edge, and a ``SRV_X_FRAME`` written without a
commit reaches the generator at the next frame wrap. The specification
defines traffic only with ``scan_en`` low, so the testbench holds it low
and no check can be written.

4 Commit and reset runs
=======================

Five runs of the testbench carry segments that show, at the ports, how a
commit and a reset of one domain alone behave. Sign-off allows twelve
runs, so these are segments of existing runs. Their vectors and symbols
come from the model through ``tests/gen_cases.py``, as for every run. The
segments are listed in the table below (``fc`` is the frame of the commit
chip, as in section 3.5 of the specification).

================  =======  ==========================================================================
run               segment  checks
================  =======  ==========================================================================
``commit``        0, 1     As soon as ``COMMIT_DONE`` is read, all eleven shadow registers are
                           written with values that differ from the committed ones. The symbols must
                           stay those of the committed set. In segment 0 the input waits 38 chips
                           past the commit chip until the writes are answered, so the equalizer
                           (frame ``fc + 20``, input chips 40 and 41) cannot have switched before.
``frame_wrap``    1        Both codes change at slot 14 (position 35,840). The new neighbor reaches
                           its position 0 six chips after the commit chip and the serving cell one
                           slot later, so each generator is loaded from ``*_X_LOAD`` and
                           ``*_Y_LOAD`` and restarts from the committed ``*_X_FRAME``. Other shadow
                           values are written after ``COMMIT_DONE``, and ``BOUNDARY_MISSED`` must
                           set at the serving frame wrap.
``reset_ctl``     1        A control reset 18 chips past the commit chip of a commit to another
                           neighbor code and bank, between the matched filter's switch (frame
                           ``fc + 4``) and the regeneration's (``fc + 14``). The commit must
                           complete, ``COMMIT_DONE`` stays clear, and 60 chips past the commit chip
                           a ``TAP_DATA`` write to the old bank ends OKAY and one to the new bank
                           SLVERR.
``reset_armed``   2, 3     The same interval with a datapath reset. ``STATUS`` shows only
                           ``DP_RESET_SEEN`` and the shadow registers keep the committed set. After
                           the taps are loaded again, START must run every unit on that set: the
                           symbols of a fresh run, a write to the other bank ending OKAY and one to
                           the bank of the set ending SLVERR.
``reset_dp``      1        The source offers its next beat from the datapath reset until START.
                           No beat is taken, and after a new ``START_POS`` and START the waiting beat
                           must be chip 0 at that position (``POSITION`` after 40 beats, and the
                           symbols). A beat may still be taken at the two edges before the reset
                           acts, so symbols are generated for each beat that can be waiting, and the
                           testbench takes those of the beat that it saw.
================  =======  ==========================================================================

Two checks hold in every run. The port monitor requires ``s_samp_ready``
to stay low from each fall of ``rst_n`` until a START written after it
has been answered OKAY, and a START answered SLVERR must not have let it
rise. The resets follow section 5 of the specification: each port is held
low for at least four cycles of its own clock, beats and AXI4-Lite
handshakes are allowed at the first two edges after the fall and judged
from the third, and in ``+test=reset_tap`` a tap write already answered
when ``rst_n`` falls must end OKAY, while one answered more than seven
``clk`` cycles after the fall must end SLVERR.

4.1 Events across a reset of one domain
---------------------------------------

A request or event that crosses between the clocks as a toggle is safe
across a reset of one domain only if both ends of the pair are reset
together. A fault there shows only after an odd number of events, so the
testbench counts the ``CTRL`` writes and ``TAP_DATA`` accesses that the
slave has taken since the last control reset and, before each planned
reset, brings both counts to the parity given in the table below. It adds
a START while running (or a STOP while stopped) and a ``TAP_DATA`` read
whose address increment it undoes.

================  ==================================  ========  =================
run               reset                               commands  tap accesses
================  ==================================  ========  =================
``reset_ctl``     control, nothing armed              odd       odd
``reset_ctl``     control, commit taken by the input  even      even
``reset_ctl``     control, inside the commit          odd       even
``reset_dp``      datapath, in mid-traffic            odd       odd
``reset_armed``   datapath, commit armed              even      even
``reset_armed``   datapath, inside the commit         odd       even
================  ==================================  ========  =================

After a control reset, ``STATUS`` must read ``RUNNING``, eight neighbor
tap words must read back unchanged and the symbols must match. The model
shows that a tap write that software never issued, with the values that
a control reset leaves (tap 0, data 0), changes the symbols of each
control reset. After a datapath reset, ``STATUS`` must show no run,
``POSITION`` must read zero, no beat may be taken while the source
offers one, all 128 tap words must read zero after the clear, and the
words written after it must read back.

4.2 What the vectors can tell apart
-----------------------------------

The generator stops when a case could not tell its fault from the
correct outcome. For each segment it compares the model's symbols with
those of a wrong run, as the table below lists, and all of them differ.

================  ==========================================================================
run               wrong runs that must give other symbols
================  ==========================================================================
``commit``        the serving values, ``STEP_EXP``, ``PILOT_AMP``, or ``SRV_X_LOAD`` with
                  ``SRV_Y_LOAD`` taken from the writes after ``COMMIT_DONE``
``frame_wrap``    frame-start state loaded at the commit chip (each cell), the old code's
                  ``*_X_FRAME`` at the restart (each cell), ``SRV_X_FRAME`` of the later writes
``reset_ctl``     no commit, regeneration left on the old bank from the commit chip on, an
                  unissued tap write at each control reset
``reset_armed``   restart on the old neighbor set, or on the old neighbor bank alone
``reset_dp``      each waiting beat against the next, and the old ``START_POS``
================  ==========================================================================

``SRV_X_FRAME`` written after ``COMMIT_DONE`` changes nothing in
``+test=commit``, which never reaches position 0, so segment 1 of
``+test=frame_wrap`` covers it. The model set ``COMMIT_DONE`` for a commit
completed after a control reset, which the interface description drops.
Commit 79357a8 corrected the model, and every case file came out the
same, because no symbol depends on the bit.

4.3 Results
-----------

The runs were made on the RTL of commit efb7864, in sign-off
(``signoff run signoff/eqic.toml --only design,bench``) and in the
four-state simulator with seeds 1 and 2. Eleven of the twelve runs pass.
The twelve took 9.5 s of simulation in sign-off. The longest is
``+test=commit_wrap`` at 1.9 s, and ``+test=frame_wrap`` now takes 1.1 s.

``+test=reset_ctl`` fails in its segment 1, in both simulators::

  CHECK FAILED (reset_ctl): past the regeneration's switch: input stalled at 222 of 260 beats

The stall does not need the control reset. The commit of that segment
moves the neighbor from block index 3 to index 11 at the commit chip, and
the same commit without the reset stalls at the same beat. The despreader
then waits for room in the regeneration stage, the next frame waits for
room in the neighbor queue, and no frame starts again. With the old
neighbor at index 3, new indexes 8 to 15 stalled and 0, 3, 4 and 7 ran in
runs of the same segment with other offsets. With index 7 the segment
passed every check of section 4. The commits of the other runs land on
indexes 0 to 7 or, in ``+test=frame_wrap``, move from index 11 to 10.

The cause was the number of neighbor blocks that can wait for the
regeneration. A commit closes a block early and starts a short one, so
the tail of the old block, the short block and the next full block can
all be waiting, and the despreader held two. Commit cff99f9 gives it
three (R22 of the design review). On that RTL all twelve runs pass in
sign-off (run bench-lead1, 145 s for the bench check).

Each check was seen to fail on the broken inputs in the table below,
each a copy of the RTL or the testbench changed at one place.

==========================================================  ================  ===========================================
change                                                      run               failure seen
==========================================================  ================  ===========================================
equalizer takes ``PILOT_AMP`` and ``STEP_EXP`` from the     ``commit``        symbol 153 of segment 0 differs (the
shadow registers at its switch                                                testbench without these segments passes)
serving code restarts from the old ``SRV_X_FRAME`` after    ``frame_wrap``    symbol 2445 of segment 1 differs
a commit                                                                      (``commit`` and ``commit_wrap`` pass)
neighbor generator loaded with the frame-start state at a   ``frame_wrap``    symbol 31 of segment 1 differs
commit
regeneration switches only while the arm is still set       ``reset_ctl``     write to the old bank answered SLVERR
                                                            (index 7)
START leaves the regeneration bank as it was                ``reset_armed``   write to the old bank answered SLVERR,
                                                                              symbols of segment 3 differ
sample port ready without START                             every run         ``s_samp_ready`` high after a datapath
                                                                              reset, before a START was answered
symbols of the next waiting beat taken                      ``reset_dp``      symbol 0 of segment 1 differs
START command's seen copy also reset by ``rst_n``           ``reset_dp``,     ``RUNNING`` after the clear, taps not
                                                            ``reset_armed``   zero (the even reset of ``reset_armed``
                                                                              passes)
tap request's seen copy reset by ``rst_n`` only, and the    ``reset_ctl``     symbol 108 of segment 0 differs
request's write flag reset to 1                                               (``first_access`` passes)
tap service of commit d9ec22f with its acknowledge held     ``reset_ctl``     segment 2: variants 1 to 3 read
until a request is present                                                    0x0031ff0f (tap 21) as tap 0, and
                                                                              variants 4 and 5 read their write back
                                                                              as zero
tap service of commit d9ec22f merging a caught write into   ``reset_ctl``     segment 2: in variants 1 and 4 the taps
the other half of its memory word                                             match no outcome and symbol 60 differs
==========================================================  ================  ===========================================

The mutant, coverage and gate-level checks of sign-off ran with these
segments in the clean rebuild of commit 0c4ecd2 and passed
(``runs/signoff-clean.rst``).

4.4 Tap access caught by a control reset
----------------------------------------

Segment 2 of ``+test=reset_ctl`` writes equalizer tap 21 after beat 99
while frames run, so the write waits for the rows after the frame's last
update write. ``ctl_rst_n`` falls 30 to 41 cycles after that beat and is
held for four ``ctl_clk`` cycles. The first ``TAP_DATA`` access after
the release, in its first cycle, is a read of tap 0 or, after a
``TAP_ADDR`` write, a write to the free neighbor bank. The caught write
must get no response. The read must return a value that tap 0 held, and
the write must read back. The 64 equalizer taps at the end of the
segment and the symbols must both be those of one outcome of the model,
the write dropped or landed whole before one of 13 frames. The generator
checks that tap 21 never holds a value that tap 0 holds in those frames,
so a late answer to the read cannot pass. A first beat offered one
``clk`` cycle after ``s_samp_ready`` rises moves the frames by one cycle
against ``ctl_clk``, so the reset acts at rows of both parities.

The eight variants are listed in the table below, with the state of the
tap service at the edge where the reset acts and the outcome in
sign-off. The states were printed by a simulation outside the
testbench, which cannot see them. Run bench-tapreset used the RTL of
commit 0c4ecd2, and run bench-tapreset-old the same tree with the tap
service of commit d9ec22f, which finishes an access that a control reset
has withdrawn.

=======  ======  ===========  ======  ========================  ==========================  ==========================
variant  cycles  first beat   access  state at the reset        bench-tapreset              bench-tapreset-old
=======  ======  ===========  ======  ========================  ==========================  ==========================
0        30      at once      read    waiting for the window    dropped                     dropped
1        37      at once      read    waiting for read data     dropped                     landed before frame 28
2        39      at once      read    write slot                dropped                     landed before frame 28
3        40      one late     read    acknowledge               landed before frame 28      landed before frame 28
4        38      one late     write   waiting for read data     dropped                     landed before frame 28
5        40      at once      write   write slot                dropped                     landed before frame 28
6        41      at once      write   acknowledge sent          landed before frame 28      landed before frame 28
7        41      one late     write   acknowledge               landed before frame 28      landed before frame 28
=======  ======  ===========  ======  ========================  ==========================  ==========================

Both sign-off runs passed all twelve testbench runs, with 9.9 and 12.5
seconds of simulation. The old tap service lands the write in variants
1, 2, 4 and 5, which the interface description allows, because the ports
cannot show when a write reached the tap memory. Its acknowledge came 2
to 4 ``clk`` cycles after the reset acted in these variants, and 5 when
the reset acted in the cycle that the service took the request, while
the synchronized reset stays low for 8. At six lanes the row four rows
after each row of the equalizer window is free, so a write never waits
for its slot, and its acknowledge is lost before the next request is
taken. The late acknowledge of R23 therefore does not reach the ports,
and no run shows it. The segment was seen to fail on the two broken
inputs of section 4.3, which hold the old service's acknowledge until
the next request or merge a caught write into the wrong half of its word
(runs bench-tapreset-bad1 and bench-tapreset-bad2, where the other
eleven runs passed). The mutant, coverage and gate-level checks of
sign-off ran with it in the clean rebuild of commit 0c4ecd2 and passed.

5 Unit testbenches
==================

The unit testbenches check the RTL below the top level against the model
and against the rules of the specification. ``make test-units``, which CI
runs, starts four runners in ``tests/unit/``. The first three run their
benches in the four-state simulator, and ``sram_run.py`` holds the SRAM
models of the testbench to the kit's in Verilator (section 8.1). A runner
fails when a bench fails or ends without its summary line, or when a run
that must fail passes. The runners are listed in the table below.

==================  ==================================================  =======================================
runner              benches                                             runs that must fail
==================  ==================================================  =======================================
``control_run.py``  control registers with their clock crossing         an acknowledge without a request
                                                                        (RTL assertion), request toggles split
                                                                        by a datapath reset (scoreboard)
``stream_run.py``   despreader (random and directed runs), code         pop of an empty chip buffer (RTL
                    generator, cancel unit, chip buffer, sample port,   assertion)
                    symbol FIFO, reset and clock gate wrappers
``core_run.py``     lane vectors, sequencer and tap memory assertions,  update loop limit of 8 cycles, two
                    top level in eight model scenarios with the frame   accesses to one tap memory, a BIST_EN
                    rate and symbol latency checks, the 16 neighbor     flop dropped in mid-test (RTL
                    phases at five, six and seven lanes (section 12),   assertion), a wrong count in the
                    memory self-test against a March C- model with      March C- model (bench check)
                    stuck-at faults
``sram_run.py``     SRAM models against the kit's under random          an access beside a ``BIST_EN`` change,
                    traffic, planted faults                             a same-address write and read, an
                                                                        enable in scan mode, ``DLY`` low (model
                                                                        checks)
==================  ==================================================  =======================================

5.1 Simulators
--------------

Each runner takes ``--simulator four-state`` or ``--simulator verilator``.
``make test-units`` gives the first, and a runner started by hand uses
Verilator unless told otherwise. The simulator command comes from
the tool include through ``FOUR_STATE_SIM``, so the runners and the
Makefile do not name the tool. ``stream_run.py`` also lints each stream module in Verilator in
both modes, because the sign-off testbench runs in Verilator and the RTL
must stay clean there. No bench or case is left on Verilator, and no run
was seen to fail because of the simulator.

A four-state run starts every register and every undriven net at x,
where Verilator starts them at zero. Two benches changed for that.

* The control bench required the AXI4-Lite ready and response valid
  outputs to be low at six ``ctl_clk`` falling edges from time zero. The
  first of them comes before the second ``ctl_clk`` rise, where the
  synchronized control reset acts, and all five outputs were unknown
  there (``FAIL 10905 ps: ready or valid during control reset``). Section
  5 of the interface description gives them no value before the reset
  acts, and Verilator passed only because of its zero start. The check
  now begins at that rise and looks at the five falling edges after it,
  which end where the six did.
* The sample port bench takes an unknown ``s_samp_ready`` as a
  handshake. It now fails when ``s_samp_ready``, the raw push or the pair
  valid is unknown at a falling edge after reset (section 5.3).

The RTL was not changed.

A four-state ``if`` on an unknown condition takes the else branch, so a
monitor that counts events hides an unknown there. The control bench
counts command pulses and tap requests from time zero, and the block
drives them from its random state at the first ``clk`` rise, before
either synchronized reset acts. Built in Verilator with random start
states (``--x-initial unique``, ``+verilator+rand+reset+2``), the bench of
commit 1c7301f failed at seeds 1, 2, 5 and 6 of six, each first at such
an event (``FAIL 3635 ps: STOP pulse that software did not issue``) or
at a count that included one (``START acted in reset``). The monitors
should start where the resets act. This is open, and the four-state run
does not show it.

5.2 Wall times
--------------

Each runner was timed alone on commit 7d9a9cb in both simulators, on a
machine shared with other jobs (load average 16 to 28 on 15 cores).
Verilator builds with four threads, and the four-state simulator compiles
with two and runs with two. Each Verilator run builds its own model,
which takes most of its time. The times are given in the table below.

==================  =========  ==========
runner              Verilator  four-state
==================  =========  ==========
``control_run.py``  93 s       3.5 s
``stream_run.py``   76 s       5.0 s
``core_run.py``     144 s      25.2 s
all three           313 s      34 s
==================  =========  ==========

``make test-units`` took 5 min 10 s in Verilator on commit 2e27ba5 and
32 s in the four-state simulator on commit 7d9a9cb, so every case stays
in CI. The rest of ``make test`` was not run for this section.

5.3 Bad inputs
--------------

Each runner was seen to fail in the four-state simulator on a copy of the
RTL changed at one place, as the table below gives. The copy without a
reset of the skid count passes in Verilator.

==================  ==============================================  ================================================
runner              change                                          failure seen
==================  ==============================================  ================================================
``control_run.py``  every write answered OKAY                       ``CTRL while in reset: write 0x004 response 0``
                                                                    and 27 more failed checks of refused writes
``stream_run.py``   cancel unit saturates at 126                    ``vector 1996: got 257c253d7c8a7e12, expected
                                                                    257c253d7c8a7f12``, 954 errors
``stream_run.py``   sample port skid count without reset            ``handshake unknown: ready 0, raw push x, pair
                                                                    valid 0``
``core_run.py``     lane update rounds down instead of half up      ``lane: 535 checks, 76 failures``, and every top
                                                                    level scenario differs (from ``y[15]`` in the
                                                                    plain run)
==================  ==============================================  ================================================

A further probe removed one reset assignment at a time from eight stream
and control modules and ran the module's bench in four states. The
results are given in the table below, with the sample port bench as it
now stands.

==================  =======  ======
module              removed  caught
==================  =======  ======
``sample_port``     6        2
``chip_buffer``     7        4
``cancel_unit``     2        0
``code_generator``  3        0
``symbol_fifo``     4        3
``despreader``      47       3
``regs_crossing``   10       7
``axi_regs``        45       21
==================  =======  ======

Before the sample port bench changed, its skid count passed too, with
only the 200 beats after the flush accepted. The survivors were not
analyzed one by one. Those of the despreader are expected, because its
bench flushes the unit after reset and checks nothing before the flush.
Those of the sample port and symbol FIFO and the data register of the
cancel unit load before a valid flag or a count marks them, and those of
the code generator load from its inputs before it advances. The valid
flag of the cancel unit and two flags of the chip buffer are unknown
only until the first edge after the reset ends, where a four-state
``if`` keeps the old value. The 24 survivors of ``axi_regs`` and the
three of ``regs_crossing`` were not analyzed and stay open.

6 Five and seven lanes
======================

The testbench instantiates the block with its default of six lanes. For
the runs at five and seven lanes the default of ``LANES`` was changed in
a copy of the RTL in a build folder. Each copy ran all twelve testbench
runs in the two-state simulator (Verilator 5.046, with the kit's cell
and SRAM models) and again in the four-state simulator, and both gave
the same verdicts. These runs are made by hand, outside make and
sign-off. Run lanes-old used the RTL of commit 2e27ba5 and run
lanes-new that of commit 268d9b9, which holds a frame for an equalizer
tap access to a pair without a window.

6.1 Cause
---------

In lanes-old three runs stopped at the bench's handshake time-out. The
lines below are from ``+test=axi_meet`` at five lanes.

::

  [256674000] axi_meet segment 0: 800 beats, 720 of 720 symbols
  [344747000] CHECK FAILED (symbols segment 1): symbol 240 is code 1 I 7 Q 6, which no candidate gives (candidate 31: code 1 I 7 Q 7)
  [372093000] CHECK FAILED (AXI): no read response within 3000 ctl_clk cycles

The read is of equalizer tap 0 while beats flow, so each frame starts
in the last row of the one before and the sequencer never goes idle. An
equalizer access may start only in a row after its pair's last update
write that has a free row four rows later. The schedule has no such row
for pair 0 at five lanes (last write in row 59 of 64, free rows 61 and
63 after it), nor for any pair at seven lanes (last writes in rows 41
to 45 of 46), so the request waited for good. The symbol check failed
first because the tap write of the segment, which every candidate
assumes, comes after the reads and never ran.

The schedule could not be moved to give every pair a window. With the
window made a condition of the generator's search, five lanes found a
schedule, but at seven lanes no placement was found. An enumeration of
every placement that the generator offers and that keeps a window found
that each of the 25 placements of pairs 0 and 1 hands two different
outputs to one collection row, because their slots fill all 46 rows.
The tap service therefore holds back the next frame instead, as
specification section 3.5 gives, and the generator writes which pairs
have a window.

6.2 Results
-----------

The verdicts of both runs are given in the table below.

======================  ===============  ===============  ===============  ===============
testbench run           5 lanes, old     5 lanes, new     7 lanes, old     7 lanes, new
======================  ===============  ===============  ===============  ===============
``workload``            fail, rate       fail, rate       pass             pass
``reset_dp``            time-out         pass             time-out         pass
``reset_ctl``           pass             pass             time-out         pass
``axi_meet``            time-out         pass             time-out         pass
the other eight         pass             pass             pass             pass
======================  ===============  ===============  ===============  ===============

The workload run of lanes-new measured 64.00, 54.00 and 46.00 cycles
per chip pair at five, six and seven lanes. At five lanes it fails on
its limit of 54 cycles, which is the rate that six lanes were chosen
for. All twelve runs pass at six lanes. On the RTL of lanes-new the
core unit runs with a commit and tap-window reads also passed at five
lanes (start 2000) and seven lanes (start 2200), against the model,
with 64.42 and 46.52 cycles per chip pair, and ``make
check-update-loop`` passed with the loops of section 1.3.

The six-lane RTL of both commits was synthesized with the project's
script (thread count lowered to 4), and the two netlists are the same
file, with 51,261 cells and 8,741 registers. The new netlist was also
proved equivalent to the reference of the old RTL, in the job that
``make equiv`` writes, with an unknown of the reference left free. The
layout was not built again. At five and seven lanes the new RTL
synthesizes to 46,438 and 56,072 cells. The synthesis estimate of
seven lanes misses 7.27 ns by 0.62 ns on a path into the lane
reduction, as the old RTL does by 0.50 ns.

Neither the sign-off command nor the unit testbenches other than the
two core runs were run for this change. Mutants, coverage and timing
after layout are therefore not judged at five or seven lanes.

6.3 Lane order
--------------

Commit 5d76ac9 deals the equalizer taps to the lanes in a new order
(specification, section 3.1). The twelve runs were made again at five
and seven lanes in the same way, in Verilator 5.046 and in the
four-state simulator, on the RTL of 5d76ac9 (run lanes-order) and, in
the four-state simulator only, on that of 545c453, the release 1.1 RTL
(run lanes-1.1). Both runs gave the same verdicts and the same failure
lines, as the table below gives.

================  =========================  ==========================
testbench run     5 lanes                    7 lanes
================  =========================  ==========================
``workload``      fail, rate and latency     pass, 46.00 cycles a pair
the other eleven  fail, latency              fail, self-test
================  =========================  ==========================

At five lanes every run fails the symbol latency bound of section 7 by
up to 36 cycles, because a frame takes 64 cycles, and the workload run
measures 64.00 cycles a pair. At seven lanes the self-test also runs
the fourth tap memory, which the testbench does not know, and every run
that starts the self-test fails on it (``operation on
eqic_tb.dut.g_tap[3]...``, which is no known memory) and on the status
bits of that memory. No symbol or tap check failed at seven lanes.
These checks were added to the testbench after the runs of section 6.2,
so its verdicts no longer hold for the current testbench. At six lanes
all twelve runs pass in sign-off.

7 Symbol latency
================

The testbench checks the bound of section 1.1 of the interface
description at every symbol. Symbol ``i`` of a segment belongs to block
``i div 15`` and carries code ``k = i mod 15 + 1``. The block ends at chip
``n = 15 - START_POS mod 16 + 16 (i div 15)``, and the source records the
cycle at which it accepted beat ``n + 40``. When ``168 + k`` cycles have
passed since that acceptance and the sink has not taken the symbol, the
run reports a failure and ends with ``$error``. A symbol taken before
beat ``n + 40`` was accepted fails too, so a wrong count of blocks or
chips cannot pass unseen.

The check runs from START until the sink first leaves an offered symbol
waiting, and it stops while a STOP or a datapath reset may drop
symbols. It therefore skips the stalled stretches, where the interface
description gives no bound. ``+test=backpressure`` stalls the sink from
its first symbols and has a single symbol checked, and segment 1 of
``+test=commit`` is checked only until its sink stalls, 16 chips before
the boundary chip. Each run prints the number of symbols checked and the
least and greatest margin, which run bench-latency (section 3) gave as
listed in the table below.

================  ===============  ============  ===============
run               symbols checked  least margin  greatest margin
================  ===============  ============  ===============
``workload``      2,145            0             0
``reset_dp``      690              0             0
``reset_ctl``     2,205            0             0
``first_access``  765              0             0
``backpressure``  1                0             0
``commit``        660              0             12
``commit_wrap``   4,140            0             0
``start_pos``     525              0             0
``frame_wrap``    3,120            0             0
``reset_armed``   1,260            0             0
``reset_tap``     660              0             0
``axi_meet``      1,245            0             48
================  ===============  ============  ===============

Every run reaches the bound exactly while the source offers each beat at
once, as the derivation gives. The greater margins of ``+test=commit``
and ``+test=axi_meet`` belong to blocks whose beat ``n + 40`` came after
a hold of the input, when the frames had run dry. The neighbor offset of
1 modulo 16 in ``+test=commit_wrap`` closes two neighbor blocks in one
frame just before its commit chip, and its symbols stay at margin 0.

The check was seen to fail on a copy of the RTL in which ``in_flight``
of the despreader ignores ``feed_tag_q``, the change of mutant 24 of
run bench-latency. Run bench-latency-bad built the testbench on that
copy in Verilator with the kit's SRAM models, and all twelve runs failed
at their first symbol, as in this line of ``+test=workload``::

  CHECK FAILED (workload): symbol 0 (code 1) not taken by cycle 3753, 169 cycles after beat 47

With the error limit raised, ``+test=workload`` went on and found all
2,145 of its checked symbols late, by up to 4 cycles. In the four-state
simulator (seed 1), the twelve runs passed on the RTL with the figures
of the table above, and ``workload``, ``backpressure`` and
``commit_wrap`` failed on the copy with the same lines.

The gate-level runs of sign-off have not run with this check. They
repeat these runs on the netlists, which must give the same cycles.

8 Memory self-test
==================

The top-level testbench checks the memory self-test of section 6.1 of the
specification through the register port and through its own models of
the two SRAM macros. Sign-off allows twelve runs, so every run except
``+test=workload`` carries one self-test case after its own checks,
chosen with ``+self_test``. The checks of the runs before the case are
unchanged, and ``+test=workload`` stays alone because its activity gives
the power figure. The expected results come from ``tb/march_pkg.sv``,
which runs March C- on both backgrounds, as the specification gives it,
on a model of the planted fault.

8.1 SRAM models
---------------

``tb/sram_models.sv`` models both macros from the operation tables of
their datasheets. Read data is registered at the clock edge and held
between reads, a write-through puts the stored word on ``DOUT``, the bit
masks act on every write, and ``BIST_EN`` selects the pins of the BIST
port, clock included. The array starts uninitialized, as in the kit's
model. Sign-off names the file as the model of both macros, so the bench
and the gate-level runs use it. A model reports with ``$error`` an access
in the cycle before or after its ``BIST_EN`` changes (with ``MEN`` or
``BIST_MEN`` high), a write on one port of the two-port macro and a read
on the other at one address in one cycle, an enable while ``scan_mode``
is high, and a ``DLY`` pin that is not high. The bench holds these checks
off until both resets have acted, because a gate-level run starts its
flops from random values.

A fault is planted with ``+sram_fault`` in every macro whose instance
path holds the name given, as the table below lists. The name is matched
as text, so ``u_raw_buffer_0`` or ``g_tap[2]`` finds the macro in the RTL
and in a flat netlist, where Verilator prints the escaped instance name
in the same form (section 8.4). A
coupling fault needs two different words, and the bench arms a fault only
when its self-test case starts.

========  ==============================================  ======================================================
form      plusarg                                         effect
========  ==============================================  ======================================================
stuck     ``NAME,stuck,A,B,V``                            cell ``A.B`` reads ``V`` whatever is written
coupling  ``NAME,coupling,A,B,rise|fall,C,D,0|1|invert``  a write that moves cell ``A.B`` in that direction sets,
                                                          clears or inverts cell ``C.D``
alias     ``NAME,alias,A,C``                              reads and writes of address ``A`` reach word ``C``
========  ==============================================  ======================================================

The models were compared with the kit's in two ways. The twelve runs
without their self-test cases were built once on the kit's models and
once on the own ones, with ``+trace_symbols``, which prints every symbol
with its cycle. Every log was the same line for line, 18,855 symbols in
all, and every run passed on both. ``tests/unit/sram_run.py`` drives both
macros with random reads, writes, write-throughs and bit masks on both
pin sets, with ``BIST_EN`` moved between idle cycles, and compares
``DOUT`` of all three ports after every edge. The two builds agreed in
all 4,000 cycles of each of three seeds. A copy of the own model that
writes port A without its bit mask differed in 3,585 to 3,724 of them,
and each of the four rule breaches of the runner ended with the model's
message. Run by hand in the four-state simulator, the traffic of seed 1
(2,000 cycles) gave the same ``DOUT`` on both models as well, with no
unknown bit, and the same-address breach ended with the model's error.
The order in which the two simulators evaluate the bench's random calls
differs, so their traces are not compared with each other.

8.2 Cases
---------

The self-test cases are listed in the table below. Every test that runs
to its end is also held to the operations that the models record. Each
memory must take every operation of the March test on its BIST port, the
two-port buffers writing on A and reading on B, at the address and with
the background word that the test gives, one operation a cycle from a
step common to all seven memories. The tap memories must then take 64
writes of zero, one to every word in any order, in the 64 cycles after
the march. A test therefore shows 24,512 operations over 5,184 cycles.

============  ===============  ============================================================================
run           case             checks
============  ===============  ============================================================================
start_pos     ``pass``         STOP, all 128 taps written, TEST. BUSY for the test's length, ``DONE``,
                               ``FAIL`` and ``MEMORY_FAIL`` clear, ``TEST_FAIL`` zero, the datapath stopped,
                               every tap zero. START with new shadow values must then give the model's
                               symbols of a run with zero taps (``tests/cases/self_test_*``), which differ
                               from those with the written taps.
commit        ``refused``      While frames run, TEST alone and with START or STOP is refused and changes
                               nothing, and the model's symbols of the segment follow. While stopped, TEST
                               with START, STOP or both is refused. During a test with a fault in both raw
                               buffers, a second TEST, START and a ``TAP_DATA`` write and read are refused,
                               ``TAP_ADDR`` does not move, STOP ends OKAY, and the test ends with the
                               fault's result. A second test, without the fault, clears the results as it
                               is accepted and passes.
reset_armed   ``resets``       A datapath reset halfway through a test. No operation after the edge at
                               which the reset acts, ``TEST_STATUS`` and ``TEST_FAIL`` zero, every tap zero
                               after the reset's clear. A test with a fault in the three tap memories
                               through a control reset. ``BUSY`` still set after the reset, then the whole
                               test and its result, which a second control reset leaves readable.
axi_meet      ``scan``         ``scan_mode`` raised 300 cycles into a test for 100 cycles. The test's
                               memories had been accessed, and no access reaches any macro while
                               ``scan_mode`` is high. A datapath reset in scan mode ends the test, and a
                               later test passes.
seven others  ``fault``        One fault, in one memory. Only that memory fails, with the derived result
                               (section 8.3).
============  ===============  ============================================================================

BUSY is timed from the control port. The test starts between the TEST
write and its response, and the fall of BUSY may reach ``TEST_STATUS`` up
to 8 cycles late (two ``ctl_clk`` cycles of a synchronizer and two of
registers). The first read without BUSY must therefore come at least
5,192 cycles after the TEST write, and the last read with BUSY must start
no more than 5,200 cycles after the TEST response.

8.3 Planted faults
------------------

Every fault was worked through March C- by hand, element by element, and
the bench computes the same result from ``tb/march_pkg.sv`` and prints it.
The fault of each run, the reads that fail on each background and the
registers that follow are given in the table below. Elements are those of
the specification, cb is the checkerboard, and addresses are decimal. The
RTL gave exactly these values in every run.

=============  ======  ============================  =========================  =========================  ===============  =====
run            memory  fault                         failing reads, cb          failing reads, solid       first failing    count
=============  ======  ============================  =========================  =========================  ===============  =====
reset_dp       0       cell 45.7 stuck at 1          2, 4 at 45                 1, 3, 5 at 45              cb, 2, 45        5
reset_ctl      1       9.3 rising sets 12.3          5 at 12                    1 at 12                    cb, 5, 12        2
first_access   2       address 130 reaches word 2    1, 2 at 130, 3, 4 at 2     1, 2 at 130, 3, 4 at 2     cb, 1, 130       8
backpressure   3       9.30 falling inverts 250.0    1, 4 at 250                2, 5 at 250                cb, 1, 250       4
commit_wrap    4       cell 63.63 stuck at 0         2, 4 at 63                 2, 4 at 63                 cb, 2, 63        4
frame_wrap     5       40.12 rising sets 41.12       4 at 41                    1 at 41                    cb, 4, 41        2
reset_tap      6       address 0 reaches word 33     1, 2 at 0, 4, 5 at 33      1, 2 at 33, 3, 4 at 0      cb, 1, 0         8
commit         0, 1    cell 128.16 stuck at 1        1, 3, 5 at 128 (each)      1, 3, 5 at 128 (each)      memory 0, cb,    12
                                                                                                           1, 128
reset_armed    4 to 6  cell 5.40 stuck at 1          2, 4 at 5 (each)           1, 3, 5 at 5 (each)        memory 4, cb,    15
                                                                                                           2, 5
=============  ======  ============================  =========================  =========================  ===============  =====

Two of the derivations show how the order of the elements matters. In
raw buffer 1 the aggressor (address 9) lies below the victim (12). On the
checkerboard, address 9 rises only in its element-2 write, when word 12
already holds a one, and in its element-4 write, which comes after the
downward element 4 has read word 12. Element 5 is therefore the first to
read the corrupted word. In tap memory 2 the aliased address 0 and its
target word 33 carry different checkerboard values, so the element-1 read
of address 0 already returns the ``D(33) = 1`` written in element 0. Each
coupling fault was chosen so that no write of element 0, whose old value
depends on what the memory held before, can start its transition and
leave a victim that a later element-0 write does not overwrite.

The two ties check the rule that the lowest memory number is reported
when several memories fail at one read. Both faults of the ``commit`` run
fail at the same step, and so do the three of ``reset_armed``.

8.4 Results
-----------

Run bench-bist is ``signoff run signoff/eqic.toml --only
design,bench,coverage,mutants`` on the RTL of the self-test branch merged
at commit 27edd10, with the testbench of commit 8f92b7f. All twelve runs
passed, and the figures of the self-test cases are given in the table
below.

============================================  ==============================================
figure                                        value
============================================  ==============================================
BUSY seen after the TEST response             5,180 to 5,186 cycles (bound 5,200)
BUSY gone after the TEST write                5,202 to 5,210 cycles (bound 5,192)
operations of a whole test                    24,512 over 5,184 cycles in each of 11 tests
last operation after a datapath reset         at the second ``clk`` edge after ``rst_n`` fell
accesses while ``scan_mode`` was high         0, after 1,426 in the 300 cycles before
============================================  ==============================================

The twelve runs took 20.1 s of simulation in run bench-bist, against
10.2 s for the twelve runs without their cases on the kit's models (run
bench-kit, commit eb9c559) and 11.8 s on the own models (commit 3a99739).
Coverage reached 98.5% of the lines and 97.9% of the branches, and the
mutant check caught 28 of 30 and 19 of 20. One run hung on a mutant,
which counts as caught. The processor time of each run is given in the
table below.

================  ================  ======
run               case              time
================  ================  ======
``workload``      none              1.60 s
``reset_dp``      ``fault``         0.80 s
``reset_ctl``     ``fault``         2.52 s
``first_access``  ``fault``         0.78 s
``backpressure``  ``fault``         2.77 s
``commit``        ``refused``       1.65 s
``commit_wrap``   ``fault``         2.94 s
``start_pos``     ``pass``          0.96 s
``frame_wrap``    ``fault``         2.23 s
``reset_armed``   ``resets``        1.58 s
``reset_tap``     ``fault``         0.98 s
``axi_meet``      ``scan``          1.25 s
================  ================  ======

The machine was shared with other jobs (load average 12 to 18 on 15
cores), so these times are higher than on an idle machine. The bench of
commit 57b9717, which only adds the refusal of a coupling fault inside
one word, passed all twelve runs again in sign-off (run bench-bist2,
design and bench only, 16.0 s of simulation at a lower load).

The netlist synthesized from the merged RTL with the project's script
(thread count lowered to 4, 52,025 cells) ran the twelve runs in the
gate-level check of sign-off (run gates-bist, ``--only gatesim``), from
three random starts and from all ones. All 48 passed, with the same
results and BUSY figures as on the RTL, in 333 s of simulation. The
flattening names a tap memory ``u_g_tap[0]``, which the name
``g_tap[0]`` still finds. The check itself ended in error, because its
half on the final netlist had no layout to read. Once the layout of the
merged RTL existed, the whole gate-level check ran on the synthesized
and the final netlist of release 1.2 in its release run (run
release-1.2b, 24 of 24 items passed), and on those of release 1.3
(section 9).

The three survivors are given in the table below. Two are those of
sections 3.2 and 3.6. The third is new and has no effect at any port.
The compare flop of cancelled buffer 1 loads on every ``clk`` edge, and
its compare enable comes from the self-test controller, whose flops the
same synchronized reset clears. Without its own reset the flop therefore
holds an old value only until the first edge after the reset acts. The
result registers that read it are reset synchronously, so they stay
clear at that edge and take the zero that the flop loads there. No run
can show the change, and none was added.

======  ====================  ========================================  ==============================
number  unit                  change                                    reason none is caught
======  ====================  ========================================  ==============================
10      ``chip_buffer`` of    ``mismatch_q`` never reset                no effect at any port (above)
        cancelled buffer 1
11      ``sample_window``     ``regen_window_q`` never reset            no effect at any port (3.2)
95      ``lane`` 3            ``!rst_n`` stuck at 1 in the clock gate   no effect at any port (3.6)
                              enable
======  ====================  ========================================  ==============================

The release run of release 1.2 (run release-1.2b, on the RTL of
commit 1b14e71) drew again and left two survivors: number 10, the
regeneration window that is never reset (section 3.2), and number 95,
the lane 3 clock gate enable above (section 3.6). The compare flop of
cancelled buffer 1 was not drawn there.

8.5 Bad inputs
--------------

Each check was seen to fail on a copy of the RTL changed at one place,
built and run in Verilator as sign-off builds the bench, as the table
below gives.

==========================================  ================  ==========================================================
change                                      run, case         failure seen
==========================================  ================  ==========================================================
checkerboard taken from address bit 0       ``start_pos``,    memory 0 wrote 0x0 at address 2 in step 2, where the test
alone                                       ``pass``          gives 0xffffffff, and 3,040 operations were wrong in all
                                                              (the controller's own compare passes)
first operation in the cycle after          ``start_pos``,    the model reported an access beside the change of
``BIST_EN`` changes, the wrappers'          ``pass``          ``A_BIST_EN``
assertions taken out
``BIST_MEN`` of the tap memories not        ``axi_meet``,     the model reported an enable while ``scan_mode`` was high
gated by ``scan_mode``                      ``scan``
``BIST_EN`` and ``BIST_MEN`` of the tap     ``axi_meet``,     255 memory accesses while ``scan_mode`` was high
memories not gated, and the model's         ``scan``
scan check taken out
tie given to the highest memory number      ``commit``,       ``TEST_FAIL`` read ``0x000c8011``, expected ``0x000c8010``
                                            ``refused``
exit 36 cycles longer                       ``start_pos``,    BUSY still seen 5,218 cycles after the TEST response,
                                            ``pass``          more than 5,200
first failing read recorded one stage       ``reset_ctl``,    ``TEST_FAIL`` read ``0x00020d51``, expected ``0x00020c51``
early                                       ``fault``
tap clear without its writes                ``start_pos``,    memories 4 to 6 took 1,280 operations, the test gives
                                            ``pass``          1,344, and the span is 5,120 cycles
==========================================  ================  ==========================================================

Three of these copies first passed, and the bench was changed for each.
With ``scan_mode`` raised a quarter into the test, the tap memories were
idle in the window, so the ungated ``BIST_MEN`` of a tap memory went
unseen. It now rises in element 1, where every memory works. With BUSY
allowed 40 cycles past the test, an exit 36 cycles longer passed, and
the bound is now the 8 cycles of the crossing. The early record of the
first failing read named the write that follows the read, which in
elements 1 to 4 has the same address, so the stuck cell of
``+test=reset_dp`` could not show it. The coupling fault of raw buffer 1
now fails first in element 5, where the next operation is at the next
address.

8.6 Not checked
---------------

The following parts of the self-test are not checked, or only in part.

* The length of 5,192 cycles is resolved only as far as the control port
  allows, within the bounds of section 8.2, and the 8 idle cycles of entry
  and exit are not measured one by one. The span of the operations is
  checked exactly.
* ``FAIL_COUNT`` reaches at most 15 in these runs. Its width and its upper
  value of 12,160 failing reads are not exercised.
* The result of a test cut by ``scan_mode`` is not judged, as the
  specification gives it no meaning. What happens when ``scan_mode``
  falls again during a test is not checked, because every case ends the
  test with a datapath reset first.
* Faults that the specification leaves out (coupling inside one word for
  other value pairs, data retention, read disturb, the untested port
  directions) are not planted.
* The gate-level runs on the final netlist were first made in the
  release runs of release 1.2 (run release-1.2b) and release 1.3
  (section 9); before those, only the synthesized netlist had run them
  (section 8.4).
* The unit runners other than ``sram_run.py`` still use the kit's SRAM
  models. The self-test unit bench of ``core_run.py`` plants its faults
  inside the kit's model, so it cannot run on the own one.
* The checks of section 1 now take the own SRAM models. On the RTL,
  ``check-reset-x`` (5,555 ``clk`` edges, 188 beats, 90 symbols, no unknown
  value) and ``check-update-loop`` (loops of 9, 10 and 11 cycles at five,
  six and seven lanes) gave the same results as with the kit's models.
  When this section was written no netlist with scan chains of the merged
  RTL existed, and the shift simulation of ``check-scan`` was run with the
  own models on a placed netlist of an earlier RTL (10,630 bits compared,
  all right). Since then ``make signoff`` has run ``check-scan`` and the
  netlist half of ``check-reset-x`` on the final netlist of release 1.2
  (run release-1.2b), and their release 1.3 counterparts on the patched
  final netlist (section 9).

9 Input stall flag
==================

Release 1.3 adds ``STATUS`` bit 6, ``INPUT_STALLED`` (specification,
section 5.1; interface description, section 2.1). The RTL and the
testbench of release 1.2 stay frozen. Their changes are patches that
``make eco-src`` applies to a copy of the sources in the build folder,
and sign-off's ``eqic-eco`` configuration judges that copy: its bench,
coverage and mutants on the copy's RTL, its gate-level runs on the
copy's synthesized netlist and on the patched final netlist.

9.1 Cases
---------

The cases run after the other checks of five of the twelve runs, each
selected by a ``+stall`` token, so that the bench keeps twelve runs. They
offer beats only when ``s_samp_ready`` shows that the coming edge takes
them, except where a case plans a hold-off, and every ``STATUS`` read
that they make compares bits 0 to 5 as well as bit 6.

=========================  ================  ==================================================================
token                      run               cases
=========================  ================  ==================================================================
``+stall=holds``           ``backpressure``  one refused beat at a ``clk`` edge between ``ctl_clk`` edges and at
                                             one on a ``ctl_clk`` edge; two refused beats on consecutive edges
                                             from each phase; each read back at the first ``ctl_clk`` edge at
                                             which the interface description makes it visible, then cleared;
                                             symbol backpressure that holds the input off for over 1,000 edges
                                             sets the flag, which stays set once beats flow again
``+stall=clear``           ``axi_meet``      a clearing write whose ``ctl_clk`` edge meets a hold-off, at that
                                             edge and at the ``clk`` edge before it: the flag stays set; writes
                                             without bit 6 leave it; a clearing write with no beat waiting
                                             clears it; a hold-off at the ``ctl_clk`` edge before the write's
                                             edge, read at that edge and after it: cleared with a flag that was
                                             set before, and set at the write's edge when the flag was clear
``+stall=stop_reset``      ``reset_dp``      STOP while the front end offers beats: ``s_samp_ready`` falls
                                             under a waiting beat before ``RUNNING`` does, and the flag stays
                                             clear; a datapath reset while beats are offered leaves it clear,
                                             and one after a hold-off leaves it set; a hold-off at the last
                                             ``clk`` edge before the datapath reset acts, on each ``ctl_clk``
                                             phase, sets the flag
``+stall=control_reset``   ``reset_ctl``     a control reset clears the flag; a hold-off while it is asserted
                                             is dropped, so the first read after the release shows it clear;
                                             a hold-off after the release sets it again; a hold-off at the
                                             ``clk`` edge before the ``ctl_clk`` edge at which the reset ends
                                             is dropped, and one at that edge sets the flag
``+stall=paced``           ``start_pos``     the workload's beats at the chip rate of the front end: no beat
                                             is held off, and the flag stays clear
=========================  ================  ==================================================================

The rate of 54 cycles per chip pair is measured by the ``workload`` run
as before.

The last case named for each of ``clear``, ``stop_reset`` and
``control_reset`` was added after the others. Each was seen to fail,
with only its own run failing, on a copy of the patched RTL changed at
one place:

=================================================  ==========================================================
change                                             failure seen
=================================================  ==========================================================
the flag's clear over the capture's set            ``clear``: STATUS at the write's edge reads ``0x00000001``,
                                                   expected ``0x00000041`` (``stall_race`` fails too)
capture cleared asynchronously by the datapath     ``stop_reset``: STATUS reads ``0x00000010``, expected
reset                                              ``0x00000050`` after a hold-off on a ``ctl_clk`` edge
hold not forced low during the control reset       ``control_reset``: a hold-off at the ``clk`` edge before the
                                                   reset ends reads ``0x00000041``, expected ``0x00000001``
=================================================  ==========================================================

The datapath reset case on the other phase cannot catch the second
change, because there the flag takes the capture at the edge at which
the reset acts. The control reset case takes the reset to end at the
second ``ctl_clk`` edge after ``ctl_rst_n`` rises, as the two-flop
synchronizer of the RTL gives.

9.2 The release 1.2 testbench on the copy
-----------------------------------------

Run bench12-on-copy is ``signoff run signoff/eqic-eco.toml --only
design,bench`` on a copy of the sources with the RTL patch alone, that
is the release 1.2 testbench against the release 1.3 RTL. Eight of the
twelve runs failed, with the 32 check failures given in the table
below, and each of them is a ``STATUS`` read that differs from the
expected value in bit 6 alone (read value XOR expected value under the
compare mask equal to ``0x40``). The release 1.2 source offers a beat at
every ``clk`` edge, so the port refuses beats whenever its skid register
is full, and the flag is set in every run that reads ``STATUS`` after
such a refusal. The ``workload``, ``backpressure``, ``reset_tap`` and
``start_pos`` runs passed, and the pair rate stayed 54 cycles.

================  ================
run               check failures
================  ================
``reset_dp``      2
``reset_ctl``     13
``first_access``  1
``commit``        3
``commit_wrap``   3
``frame_wrap``    4
``reset_armed``   5
``axi_meet``      1
================  ================

The patched testbench leaves bit 6 out of those 1.2 compares and judges
it only in the cases of section 9.1.

9.3 Results
-----------

In run release-1.3b (``make signoff`` from a clean clone of commit
00e35f8), sign-off's checks of the copy gave the results below.

* Bench: 16 of 16 items, the twelve runs with their stall cases passing
  on the copy's RTL, 21.9 s of simulation, 54 cycles per chip pair.
* Coverage: 98.519% of lines (1,663 of 1,688) and 97.727% of branches
  (645 of 660), the same as the copy before the last three cases.
* Mutants: 29 of 30 and 19 of 20 caught; the survivors are numbers 10
  (``regen_window_q`` never reset, section 3.2) and 95 (the lane 3 clock
  gate enable, section 3.6), as in release 1.2. None of the 50 mutants of
  the draw changed the new logic, which the three changes of section 9.1
  exercise instead.
* Gate-level runs: 24 of 24 items, every run from three random starts and
  from all ones, on the copy's synthesized netlist and on the patched
  final netlist.
* Equivalence: sign-off's equiv proved the patched final netlist equal to
  the copy's synthesized netlist (8,919 of 8,919 registers, 67 outputs,
  2,066 macro inputs), its rtl check the final netlist equal to the
  copy's RTL (7 of 7 items; 224 of 29,154 compare points rest on random
  runs), and ``make equiv`` the copy's synthesized netlist equal to its
  RTL.

The own checks of release 1.3 (``make eco-check-own``) ran on the
patched final netlist and DEF of the same run, and each was seen to fail
on its bad input (``make eco-check-own-bad``):

* ``eco-check-scan``: eight chains, chains 0 to 5 of 1,220 flops, chain
  6 of 1,222 with the capture, chain 7 of 351 with the flag, each new
  register on a chain of its own clock through its spare MUX2; the shift
  simulation of 2,460 cycles compared 10,787 bits with none wrong.
* ``eco-check-spares``: no cell added, removed or changed, 704 of 704
  spares at their places, 99 of 99 pins as the patch lists them, 40 new
  nets, 666 spares outside the patch tied and open.
* ``eco-check-patch``: every wire of the patch beyond 150 um driven by a
  spare buffer or inverter.
* ``eco-check-slack``: every path through the patch with at least
  0.140 ns of hold (fast corner, the scan path into
  ``nb_x_frame_q[12]``) and 2.765 ns of setup.
* ``eco-check-reset-x`` on the copy's RTL and the patched netlist,
  ``eco-check-update-loop`` on the copy's RTL, ``check-skew``,
  ``check-slices-final`` (3,064 slots, 0 beyond two rows) and
  ``check-reset-crossings`` on the patched netlist: passed.

9.4 Not checked
---------------

* The cases plan each hold-off at a chosen edge; no run sweeps the
  hold-off over every edge of a ``ctl_clk`` cycle and every point of a
  clearing write's handshake.
* The flag is judged on its own register's behaviour at the port. No run
  checks it against a front end model that counts lost samples.
* Release 1.2's own sign-off (``make signoff-1.2``) was not run again on
  the machine of the release 1.3 runs; its start was rebuilt with equal
  digests.

10 Clock gating
===============

Release 1.4 gates the clock of every register bank that the account of
the enables found to pay (specification, section 8.4). Its function is
that of release 1.3, so the locked testbench of release 1.3 judges it
unchanged, and the checks below judge the gating itself.

10.1 What judges the gates
--------------------------

=============================================  ==============================================================
finding                                        check
=============================================  ==============================================================
load conditions from every reader (R37)        the locked testbench's self-test and service runs, on the gated
                                               RTL and, in sign-off's gatesim, on the synthesized and final
                                               netlists
reset term in every enable (R38)               the locked testbench's reset runs, sign-off's reset check and
                                               ``make check-reset-x`` on the RTL and the final netlist
gate form followed by the rtl check (R39)      run rtl-04 on the first gated unit, and the release run's rtl
                                               check
test enable on ``scan_en`` (R40)               the scan check on the final netlist (every gate's test enable
                                               traced to ``scan_en`` with an even number of inversions, then
                                               the shift simulation), seen to fail on a gate tied low and on
                                               one inverted (``make check-own-bad``)
gate beside its bank                           ``make check-gates``: every gate within 50 um of the box of its
                                               flops on the final DEF, seen to fail on a gate moved to the
                                               die's corner (``make check-gates-bad``)
enable paths as a class                        ``make check-gates``: setup of every gate's enable at the slow
                                               corner from sign-off's table, seen to fail on a copy of the
                                               table with one enable's slack made negative
enable account                                 ``make enable-account-bad``: the tool fails on each planted
                                               table fault and shows a bank that never loads with its reset
                                               edges alone
=============================================  ==============================================================

The unit testbenches (``make test-units``) bind the new ``scan_en``
inputs low and pass. The mutant draw of the gated RTL and its survivors
are given in section 3.

10.2 Results
------------

In run release-1.4 (``make signoff`` from a clean clone of commit
48bba13, whose final DEF equals route-27's), sign-off passed every check: the bench,
16 of 16 items; coverage, 3 of 3; mutants, 2 of 2, with the survivors of
section 3; gatesim, 24 of 24; equiv, 6 of 6; and rtl, 7 of 7, its proof on
the RTL as written ended with 226 of 29,133 compare points on its random
cycles. The scan check traced eight chains (1,221 or 1,222 flops on each
of the seven ``clk`` chains, 351 on ``ctl_clk``), found all 167 gates'
test enables on ``scan_en``, and shifted 2,460 cycles with no wrong bit.
Every gate stood within 50 um of its bank's box, and the worst enable
had +0.831 ns of setup slack at the slow corner, from ``s_samp_valid``
into the skid tail gate of the sample port; one enable of 167 had less
than 1 ns. Every own check of that run passed and failed on its bad
input (``runs/release-1.4.rst``).

10.3 Not checked
----------------

* No sequential equivalence of the release 1.3 RTL with the gated RTL
  was run. That the function is unchanged rests on the locked testbench,
  on the unit testbenches and on sign-off's checks, which compare the
  netlists with the gated RTL, not with release 1.3.
* The load condition of each bank was derived by reading its readers in
  the RTL. The account checks that each register exists and measures
  the duty; no tool proves that a table's load condition covers every
  reader. The gated RTL passes the locked testbench, whose self-test and
  service runs read the banks that R37 names.
* No logic had its operands held beyond what the gated registers hold
  between loads. The account measures the load duty of banks, not the
  toggling of logic.
* The top-level unit bench traces the tap-window reads made while the
  datapath runs, but does not compare their values with the model.

11 Flush commands and the symbol port
=====================================

Two phases of the testbench and the symbol FIFO unit bench judge the
rules of interface description, sections 1 and 3, for a START written
during the flush and for a symbol offered when a STOP acts. Section 1.6
gives the reset crossing check of the output ports.

11.1 Phases
-----------

The phases run inside two of the twelve runs, selected by ``+stop``, as
listed in the table below.

============================  ================  ===============================================================
phase                         run               checks
============================  ================  ===============================================================
``+stop=start_in_flush``      ``first_access``  the START's address is taken after the STOP's response and
                                                before ``s_samp_ready`` rises; its response comes no earlier
                                                than the run's start and within 16 cycles of it (the bench's
                                                own bound); then a STOP leaves ``RUNNING`` 0, ``s_samp_ready``
                                                low and no symbol for 2,000 cycles; or a ``START_POS`` write
                                                leaves the run at position 100, ``POSITION`` 110 after ten
                                                beats and the symbols of the model at position 100
``+stop=offer_through_stop``  ``reset_tap``     the sink holds ``m_sym_ready`` low at the 21st symbol, STOP is
                                                taken about ten cycles later, and for 1,000 cycles after its
                                                response valid and data stay unchanged; then exactly that
                                                symbol, the model's, is taken, and the next run sees no
                                                leftover
============================  ================  ===============================================================

The run of the ``START_POS`` case uses ``STEP_EXP`` 15, at which the model
rounds every tap update to zero, so the symbols do not depend on how
many frames the STOP cut short; the case generator (``tests/gen_cases.py
stop``) fails if the taps change, and shows that position 2000 or the
later shadow values would give other symbols. The port monitor holds
every offered symbol, valid and unchanged, until a transfer, lets only
``rst_n`` withdraw it, and reports any other symbol offered while the
datapath is stopped or clearing.

The unit bench of the symbol FIFO models which head is offered, keeps
only an offered head through a flush, and counts eight rounds of a
stalled sink across ``hold`` and a flush pulse, four taken after the
flush and four at its edge, and a reset with a symbol offered. It fails
unless every round was hit.

11.2 Results
------------

On the RTL of commit a4e34eb (release 1.4) both phases failed, with
lines such as::

  CHECK FAILED (...): START during the flush, then STOP: START answered at edge 40039, 57 edges before its run started at edge 40096
  CHECK FAILED (...): START during the flush, then START_POS: POSITION after the first beats: 0x00c reads 0x000007da, expected 0x0000006e under mask 0xffffffff
  CHECK FAILED (ports): m_sym_valid fell before m_sym_ready rose, with rst_n high (stopped 0)
  CHECK FAILED (...): symbol offered at a STOP: 0 symbols taken once m_sym_ready rose, where the one offered must be taken

and the unit bench failed with 1,003 errors, the first ``valid fell
without a transfer``. The other ten runs passed there. On the RTL of
commit 0f487f0 sign-off's bench passed 16 of 16 items, the unit benches
passed, and the mutant draw of section 3 passed both bars. The reset
crossing check failed on the synthesized netlist of a4e34eb on
``m_sym_valid`` and the 24 symbol data ports and passed on that of
0f487f0.

11.3 Not checked
----------------

* RTL simulation cannot show the timing of the asynchronous clears at
  ``m_sym_valid``; the structural check of section 1.6 stands for it,
  with sign-off's timing of the path from the synchronized reset.
* The bound of 16 cycles between the start of the run and the START's
  response is the bench's; the specification gives none.
* A START held while the datapath is stopping and then withdrawn by a
  datapath reset was not run.

12 Frame rate and transform order
=================================

Requirements give seven lanes 46 cycles for two chips, and the
specification, section 3, a frame of ``ceil(320 / LANES)`` cycles. On
the RTL of release 1.5, seven lanes started every eighth frame 9 cycles
late when ``NB_POS - START_POS`` was 1 modulo 16: a neighbor block
ending at an even chip and a serving block reached the despreader in
one frame, the transform took the serving block first, and the
regeneration stage held the next frame start until the neighbor
decisions came. The despreader now lets a closed neighbor block take
the transform from a serving block that has been fed fewer than 12
steps (specification, section 4).

12.1 Checks
-----------

* The core top-level bench checks, at every frame start, that the frame
  began at most ``ceil(320 / LANES)`` cycles after the one before,
  where the source offered a beat in every cycle between them. It leaves
  out the first frame of a run, intervals across a STOP or a datapath
  reset and, at five and seven lanes, intervals that overlap an
  equalizer tap access (specification, section 3.5). A run fails when an
  interval is over or none was checked.
* The same bench checks the symbol latency of the interface description,
  section 1.1, on its plain and rate runs: 168 cycles plus the code at
  six lanes and 174 at seven, counted from the acceptance of beat
  ``n + 40``. It fails on a symbol over its bound, out of order or taken
  before that beat, and when none was checked. Five lanes have no bound.
* The case ``rate`` runs the plain scenario at ``START_POS`` 25210 and
  ``NB_POS`` 24667 at six and seven lanes in the full set, and
  ``core_run.py phases`` runs every phase 0 to 15 of
  ``NB_POS - START_POS`` at five, six and seven lanes (start 25210, 2000
  chips, seed 1), both in ``make test-units``.
* A directed run of the despreader unit bench (``+directed``) feeds a
  neighbor block alone, then a serving block and a neighbor block whose
  last chip follows by 1 to 16 cycles, and a serving block that follows
  an earlier block still leaving the transform. It checks the cycles
  from each last chip to the first regeneration chip or symbol against
  the rule, and every value and its order.

12.2 Results
------------

On the RTL of commit b245896 (release 1.5) the seven-lane rate run
failed::

  frame 24 started 55 cycles after the frame before, at cycle 3096
  FAIL frame rate: 122 of 997 intervals over 46 cycles, worst 55

and the directed despreader run failed with 10 errors, the neighbor
block waiting for the serving block at 1, 3, 5, 8 and 11 cycles::

  FAIL directed collision d=1: neighbor block, last chip to first regeneration chip 47 cycles, expected 32

The directed run also failed, with 57 errors, on a copy of the RTL whose
take-over ignores an earlier block still leaving the transform. The
latency check failed with its bound lowered to 167 at six lanes (1,845
of 1,845 symbols over) and on a run of 40 chips (no symbol checked),
and the frame check on a run of 3 chips (no interval checked). On the
RTL of commit 78c2472 every run of ``make test-units`` passed, the 48
runs of the sweep in 72 s. The sweep gave the figures in the table
below; every run checked 997 frame intervals and 1,845 symbols.

=====  ======  ==============  ==============  =====
lanes  phases  worst interval  worst latency   bound
=====  ======  ==============  ==============  =====
5      0, 1    64              228, 227        none
5      2-15    64              204             none
6      0-15    54              168             168
7      0, 1    46              174, 173        174
7      2-15    46              154             174
=====  ======  ==============  ==============  =====

The seven-lane bound of 174 is the measured worst of this sweep, with
the edges of section 1.1 of the interface description, which
``core_run.py edges`` measured; six lanes meet 168 with no margin, as
before. The take-over happens once a serving block at phases 0 and 1 at
five and seven lanes and never at six lanes, where the neighbor block of
a frame closes after the serving block has been fed 12 steps. A probe
outside the repository, in Verilator, at start positions 2200 and 25210,
gave the same intervals and latencies and counted 123 take-overs in each
run at phases 0 and 1 and none elsewhere. Sign-off's testbench runs
at six lanes, so its runs and mutants do not reach the take-over.

12.3 Not checked
----------------

* The committed sweep runs one seed, one start position and the plain
  scenario. The commit, stop and reset scenarios were swept by hand over
  the 16 phases at five, six and seven lanes (start 2200, ``core_run.py
  --case NAME --neighbor-offset N``, 144 runs on the RTL of 78c2472):
  every run matched the model and passed the frame check, with worst
  intervals of 64, 54 and 46 cycles. That sweep is not part of ``make
  test-units``, and its latency check does not apply to those scenarios.
* The take-over with the neighbor decision queue full, or with the
  symbol port stalled or a flush during it, was not run.
* The committed sweep runs in the four-state simulator only.

