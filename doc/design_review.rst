==========================================================
EQIC design review
==========================================================

1 Scope
=======

The plan of the block was reviewed against the requirements before any
design work. The reviewers had no part in the plan and worked concrete
cases through it: ordinary operation, limits with errors and mode
changes, and the area, timing and power budgets. Every fault that they
could show with a failing case is listed below, with the fix that the
plan and the specification now carry and the test or run that covers it.

2 Findings
==========

The findings are given in the table below. A test named ``+test=NAME``
is a run of the top-level testbench.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
R1     serious   After a datapath reset the cancel unit reads raw words      The chip buffers are FIFOs that hand out only words         ``+test=reset_dp``; the first chips of every run match
                 that were never written, and X or old samples reach the     written since the last flush; windows flush to zero.        the model; gate simulation from random and all-ones
                 cancelled window, the error and every tap.                                                                              starts; the four-state reset simulation
R2     serious   One commit instant for units that lag the input by about    The commit carries its boundary chip, and each unit         ``+test=commit``
                 8, 26 and 36 chips loads the serving code 36 chips early    switches when its own chip index reaches it. The old
                 and flips the neighbor bank in one frame for the matched    neighbor bank stays intact until the regeneration has
                 filter and the regeneration.                                switched, and only then is the commit done.
R3     serious   A first beat at chip 1234 of a slot makes every 16-chip     ``START_POS`` gives the position of the first beat, and     ``+test=start_pos``
                 despreading block straddle two symbols.                     the chip counter and the block phase start from it.
R4     serious   A boundary without a commit reloads the old slot's code,    The generators run on across every boundary and restart     ``+test=frame_wrap``
                 so a whole slot is descrambled with the wrong code.         from their frame-start state every 38,400 chips. A
                                                                             boundary without a commit sets a status bit only.
R5     serious   A datapath reset keeps an armed commit while the chip       A datapath reset clears the arm and sets a sticky status    ``+test=reset_armed``
                 count restarts, so the armed values load about 1000 chips   bit, and the count restarts from ``START_POS`` at the
                 late with no status.                                        next START.
R6     serious   A one-cycle boundary strobe between two ``ctl_clk`` edges   Events into the control domain are toggles or levels held   ``+test=commit`` (boundaries on both ``clk`` parities)
                 is lost, and a one-cycle control strobe acts twice on       until acknowledged, and control strobes are edge-detected
                 ``clk``.                                                    in ``clk``.
R7     serious   A tap-window write waiting for a port slot when ``rst_n``   The control side sees the datapath reset through a          ``+test=reset_tap``
                 asserts either hangs the bus or lands in the cleared        two-flop synchronizer and ends every waiting datapath
                 memory.                                                     request with SLVERR, changing nothing.
R8     serious   A 180 um north band and channels between the SRAM rows      The north band shrinks to about 70 um, the raw and          First placement: region densities from the floorplan
                 leave the south stack at 85 to 90% after scan, tree and     cancelled buffers abut, and band heights come from the      script and a global route without overflow, in runs/
                 repair, with the north band at 19%.                         synthesized areas.
R9     serious   A tap write one cycle after its read needs about 3 ns       Tap read data is registered, the updated tap is written     Assertion of one access per tap memory per cycle; bench
                 after a 5.2 ns SRAM access in a 7.27 ns cycle, and the      about five cycles after its read in a free port cycle,      figure ``pair_cycles`` at 54 or less; the update-loop
                 buildable pipeline needs 56 port cycles of 54.              and each neighbor tap is read once for both chips.          assertion and measurement; placed timing of the tap path
R10    minor     The divider outside can move ``ctl_clk`` a few hundred ps   The SDC gives ``ctl_clk`` a source-latency window against   ``func`` timing at both corners with the window
                 off ``clk``, and hold on the crossings was closed against   ``clk``, stated in the integration notes.
                 zero.
R11    minor     The small ``ctl_clk`` tree is several hundred ps shorter    The ``ctl_clk`` root is padded to the insertion delay of    The project's skew script and hold at the crossings
                 than ``clk``, and a tap read captured straight into the     ``clk``, and tap read data is registered on ``clk`` before  after the clock tree
                 control domain needs 7.75 ns.                               it crosses.
R12    minor     One time-shared despreader is placed in two regions.        The transform sits in the south east, and only the symbol   The placement picture
                                                                             FIFO sits under the symbol pins.
R13    minor     The stated outline gives 52.5% utilization, not 54%.        The outline is sized from the synthesized area at 54%.      The floorplan check of utilization
R14    minor     Seven lanes have no place in the floorplan.                 The lane count is chosen at the first synthesis, before     The first synthesis record in runs/
                                                                             the outline is fixed.
=====  ========  ==========================================================  ==========================================================  ==========================================================

3 Smaller points
================

The smaller points below were taken into the specification without a
failing case of their own:

* At five lanes the equalizer taps must split evenly within each lane
  pair, because the two lanes of a pair share one tap memory word.
* A datapath reset clears both neighbor banks, so the regeneration
  yields zero until the next commit or START with new taps.
* ``m_sym_code`` carries codes 1 to 15.
* The SRAMs' slow-corner hold of 1.0 to 1.4 ns on data and address pins
  needs delay cells at every timed SRAM pin, and the floorplan leaves
  room for them at each pin edge.

4 Later changes
===============

Four changes made after the review went through the same review: the
datapath reset released per region, clock gates opened while their reset
is asserted, regeneration chips computed directly instead of by an
inverse transform, and the larger outline with a core grid of Metal1
rails and TopMetal1 straps. No failing case was shown for the first,
third and fourth. The finding on the second is given in the table below.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
R15    minor     The kit's flops clear on the level of ``RESET_B``, so in    Kept. A two-state simulation from a random start can begin  Gate simulation of sign-off from three random starts and
                 silicon a register behind a closed clock gate is reset      a synchronizer at zero, and its output then never falls;    from all ones (run route-06); bench runs with random
                 without the open gate. The OR terms (about 60 cells) serve  the registers behind a closed gate then keep their          starts, seeds 1 to 5
                 no function of the chip and clock every gated register      power-up values (``TAP_ADDR`` read 101 in
                 while reset is held.                                        ``first_access``). The open gates make reset act on the
                                                                             first clock edges there, and cost nothing in operation.
=====  ========  ==========================================================  ==========================================================  ==========================================================


5 Second review
===============

A second reading of the plan against the requirements gave six more
cases, found without running anything. Each was given a test, an
assertion or a structural check and run on the design as it stood. One
failed and was fixed at its cause (R18). The other five were already
handled by the specification and the RTL, and their tests now stay in
the regression. The test of R19 found a stall of its own, fixed as R22,
and a review of the unit tests found R23.
The cases are given in the table below.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                outcome                                                     covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
R16    serious   The commit is reported done when the regeneration           Already handled. The input copies the whole shadow set      ``+test=commit`` (segments 0 and 1)
                 switches, some 320 clk cycles before the equalizer takes    into a pending set on ``clk`` when it takes the commit,
                 the new serving code and step. Software may then rewrite    and every unit switches from that copy. The next commit
                 the shadow registers, and the equalizer would load the      can be taken only at a later slot boundary.
                 next slot's values.
R17    serious   A code committed inside a radio frame, or a first beat      Already handled. Software loads the state at the commit     ``+test=frame_wrap`` (segment 1), ``+test=commit``,
                 inside one, has no defined generator state, because only    chip or first beat (``*_X_LOAD``, ``*_Y_LOAD``) and the     ``+test=start_pos``
                 the frame-start state is given.                             frame-start state (``*_X_FRAME``) of each cell, as section
                                                                             2.3 of the specification gives.
R18    serious   A reset asserted in one domain clears registers that the    Fixed. Both resets are synchronized for assertion as well   ``make check-reset-crossings`` (664 registers on the
                 running domain samples directly, at any time relative to    as release, and every register that the other domain reads  netlist of the first frozen RTL, none now); unit tests of
                 its clock, so a request, a shadow value or an acknowledge   is reset synchronously, so a reset changes the other        the control registers at both ``clk`` phases; ``slack`` of
                 can be taken half old and half cleared, or go metastable.   domain's inputs only at a clock edge on timed paths. The    sign-off on the new paths
                 Zero-delay simulation and timing analysis do not show it.   AXI4-Lite handshakes and ``s_samp_ready`` are held low at
                                                                             the edges where a reset acts.
R19    serious   A control reset, or a datapath reset, between the matched   Already handled. The pending set lives on ``clk`` and only  ``+test=reset_ctl`` (segment 1), ``+test=reset_armed``
                 filter's switch and the regeneration's switch leaves the    the datapath reset clears it, so a taken commit completes   (segments 2 and 3)
                 two units on different neighbor codes and banks.            through a control reset. A datapath reset stops the run,
                                                                             and START loads every unit from the one shadow set.
R20    serious   After a datapath reset alone the run enable, held on        Already handled. The run flag is a ``clk`` register that    the port monitor in every run, ``+test=reset_dp`` (segment
                 ``ctl_clk``, restarts reception at once from a stale chip   the datapath reset clears, ``s_samp_ready`` stays low       1)
                 position.                                                   until software writes START again, and START restarts the
                                                                             count from ``START_POS``.
R21    serious   A toggle crossing reset in one domain only shows an event   Already handled for the toggles, whose two ends are both    odd and even event counts before each reset in
                 that software never issued.                                 reset by the control reset and never by the datapath        ``+test=reset_ctl``, ``reset_dp`` and ``reset_armed``;
                                                                             reset. The glitch that the asynchronous assertion of the    unit tests of the control registers
                                                                             control reset could cause between the two ends is R18.
R22    serious   Found by the test of R19: a commit that moves the neighbor  Fixed. The despreader holds three decided blocks, so the    ``+test=reset_ctl`` (segment 1, index 3 to 11); the sweep
                 from block index 3 to 11 stops the pipeline for good. The   tail of the old block, the short block and the next full    of old and new block indexes in runs/
                 despreader holds two decided blocks, the next full block    block can all wait for the regeneration.
                 holds the collector, the neighbor queue fills and no frame
                 starts again.
R23    minor     Found by a review of the unit tests: the tap service        Fixed. The tap service returns to idle when the request     ``+test=reset_ctl`` (caught tap writes, which do not reach
                 finishes an access that a control reset has withdrawn, so   falls before the write, and the interface description       the late acknowledge)
                 a write can land after the reset and its late acknowledge   states the outcome of an access that a control reset
                 can answer the first access issued after the release.       catches.
=====  ========  ==========================================================  ==========================================================  ==========================================================

With R18 the clock gates of the control domain take the synchronous
reset as an enable, so the OR terms of R15 are now needed there.

6 Review of release 1.1
=======================

Release 1.0 left three gaps that a chip team checks before it takes a hard
macro, and a review of the plan that closes them found five faults in it
before any design work. Each is given in the table below with its failing
case, what the design now does and the test or run that covers it. Runs of
the top-level testbench are named by their ``+test`` and ``+self_test``
arguments (verification document, section 8).

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
G1     serious   The seven SRAMs are tested neither by scan nor by BIST,     A self-test controller runs March C- on two backgrounds     ``+self_test=pass`` and the seven ``+self_test=fault``
                 and the block offers no access to them, so a production     through the BIST ports of all seven macros, started and     runs (a stuck bit, a coupling and an alias fault in each
                 chip cannot test its memories through it.                   read through the control port (specification, section 6.1;  memory type, each reported on its memory alone at its
                                                                             interface description, section 2.3).                        address); the unit bench of the controller
G2     serious   The layout holds no spare cells, so a logic fix after the   62 groups of spare cells, spread by the units that a fix    ``make check-spares`` at every stage and on the final
                 base layers are made needs a new full mask set.             is likely to touch, fixed from placement on and off the     layout, with its bad input; a trial metal-only ECO on a
                                                                             scan chains (specification, section 10).                    spare buffer (``runs/spares-01.rst``)
G3     moderate  The fill holds no decoupling cells, on a claim of M1.b      Decap cells fill every gap of four sites or more, before    sign-off DRC of runs decap-01-stock, decap-01-base and
                 errors that no run recorded, and no decoupling figure is    the ECO's final route (specification, section 8.3).         decap-01 (``runs/decap-01.rst``); ``make decoupling``
                 specified.
R24    serious   A self-test started while frames run, or a tap access       The test starts only with the datapath stopped, and START,  wrapper assertions of the idle cycles and of one address
                 beside the cycle where ``BIST_EN`` rises, reads or writes   TEST and ``TAP_DATA`` are refused while it runs.            on both ports; ``+self_test=refused``; the project's SRAM
                 in a cycle that the datasheet forbids, and neither the      ``BIST_EN`` comes from a flop in the wrapper with an idle   models flag a forbidden access
                 Liberty nor the kit's model checks it.                      cycle on each side, and ``scan_mode`` forces ``BIST_EN``
                                                                             and ``BIST_MEN`` low.
R25    serious   Read data arrives 5.0 to 5.5 ns after the clock at the      The compare is made a cycle later on the wrappers' read     sign-off's slack on the self-test paths at the slow corner
                 slow corner, so a compare in the same cycle leaves about    registers, with the expected bit delayed to match, into
                 1.3 ns for wire, XOR, OR tree and setup.                    one mismatch flop per memory.
R26    serious   Bit maps and bit-by-bit BIST data need about 39,000 um2     One controller with fail flags, the first failing read and  floorplan check at synthesis; global route overflow before
                 against about 32,000 um2 left under the 56% cap, and every  a count, no bit map, and one data net per port. The         and after in run route-17
                 driven SRAM input needs its own hold delay at crowded pin   controller's flops stand in a block west of tap memory 2,
                 edges.                                                      away from the channels.
R27    moderate  Decoupling sized to hold a whole cycle's charge within a    The charge of a clock edge that the grid cannot bring in    specification, section 8.3; ``make decoupling``
                 static-drop figure asks for about 12 nF, more than the die  within its half cycle is held by the block's own
                 holds.                                                      capacitance, against a droop given to the chip.
R28    serious   STOP, taps loaded, self-test, START: the March test leaves  Every test ends with a write of zero to every tap word and  ``+self_test=pass`` (STOP, taps loaded, test, START with
                 the taps at its last pattern, and the regeneration          with the chip buffers flushed. A datapath reset during a    the model's zero-tap symbols); ``+self_test=resets``
                 subtracts a false signal.                                   test clears them by its own tap clear.
=====  ========  ==========================================================  ==========================================================  ==========================================================

Smaller points taken into the plan: the spare flops are kept off the scan
swap and stitch by name; a write on one port of a two-port buffer and a
read on the other at one address in one cycle is forbidden and asserted,
since the kit's model is ideal; GDS files hold the dates they were
written, so release checksums cover the DEF and netlists and the GDS is
compared by a digest with its dates zeroed.

7 Review of release 1.2
=======================

Release 1.1 closed on buffers, a congested spine and the ECO. Its
records left four gaps, and a review of the plan for release 1.2 added
three findings. Each is given in the table below with its failing case,
what the design now does and the test or run that covers it.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
G4     serious   20,073 of release 1.1's 72,064 placed cells were cells      ``make account`` counts repair buffers by the net they      runs account-01, route-20 and repair-01 (three attempts at
                 that the netlist did not ask for, with no account of their  serve against the fanout floor, hold cells by endpoint and  the repair buffers, all short, listed open)
                 causes.                                                     stage, the tree by sink group, overflow by region and
                                                                             power by group (run account-01). Hold cells fell to 911
                                                                             and tree cells to 1,581; repair buffers above the floor
                                                                             stay at 8,072 against a target of 4,526.
G5     serious   The routed layout missed setup by 0.068 ns before the ECO,  The shorter tree and the early SRAM clock leave setup met   stage tables of ``make stage-paths`` and
                 and the ECO added about 1,330 hold cells, so closure        before the ECO, and hold is repaired before routing with    ``flow/hold_drift.py`` in run route-20 (+0.208 ns before
                 rested on the ECO.                                          the margin set from the measured drift; the ECO repairs     the ECO, 67 ECO hold cells)
                                                                             only ends that miss it.
G6     moderate  The insertion delay of ``clk`` grew by 0.41 ns with no      The cause was measured (a trunk of nine cells 160 um        run account-01 (trunk table), run route-20 (1.90 ns at the
                 measured cause, and the self-test controller's flops had    apart), the distance limit removed and the tree built to a  slow corner); the unit bench and ``+self_test`` runs of
                 no clock gate.                                              plan (specification, section 8.2); the controller's clock   the controller
                                                                             is gated while idle.
G7     moderate  ``make check-views`` failed on 47 of 828 Liberty port       The view sessions time each input of a gate alone, as       ``make check-views`` and ``make check-views-bad`` on the
                 figures, two of them optimistic.                            sign-off does (39 figures), every port buffer stands at     release layout; runs views-02 and views-03
                                                                             its pin (8 figures), and the output buffers are buf_8
                                                                             against the port load's delay (run views-03). Two output
                                                                             setup figures stay over, pessimistic, and none is
                                                                             optimistic.
R29    serious   Causes were named for the spine alone, while 42 of 214      The account gives each region its overflow and the nets     the account's overflow tables by region in runs route-20
                 tracks of overflow lay elsewhere and the total moved by 30  over its worst gcell edges. The spine gets the lane order   and route-24, and run spine-02
                 to 70 tracks with unrelated changes.                        and a taller band, the channel's two ends buffer columns
                                                                             110 um apart. The total still moves between 50 and 73
                                                                             tracks from layout to layout and is listed open.
R30    serious   Splitting the window by stream changes no net, and copies   The equalizer taps are dealt to the lanes in the order 0,   ``frame_schedule.py --check``, the update loop check (9,
                 of a shared stream would not fit under the 56% cap.         1, 4, 5, 2, 3, so that the lanes that share a stream stand  10 and 11 cycles), the locked testbench, the slice check,
                                                                             one above the other across the spine; the frame schedule    and the spine's overflow in runs spine-01 and route-20
                                                                             and update loop are proved again.                           (169 to 27 tracks)
R31    moderate  A power target of 72.4 mW lay below what the kept content   The target is 74.0 mW from 1.1's 75.3 mW, each cut          sign-off's power of the release layout and the table by
                 already draws, and the self-test controller ran ungated     estimated from the account's power by group; the            group in run route-20 (72.89 mW)
                 through the workload.                                       controller is gated while idle.
=====  ========  ==========================================================  ==========================================================  ==========================================================

Smaller points taken into the plan: the SRAM clock advance is sized at
the slews that the layout gives the SRAM pins and checked at both
corners (``make sram-timing``); the ``ctl_clk`` padding follows the new
``clk`` tree within sign-off's 0.150 ns; and the spare flops stay on the
``clk`` tree, at about 0.6 mW, so that a metal-only change needs no new
clock wire.

8 Review of release 1.3
=======================

Release 1.3 adds ``STATUS`` bit 6 (``INPUT_STALLED``) on the metal layers
of release 1.2 alone. A review of its plan found five faults, each given
in the table below with its failing case, what the design now does and
the test or run that covers it.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
R32    serious   A flag on the one ``ctl_clk`` spare group samples the       A ``clk`` capture holds the event until the flag is set,    stall cases ``+stall=holds`` and ``+stall=clear`` of the
                 event at every other ``clk`` edge and misses a one-cycle    and the sticky flag on ``ctl_clk`` takes it with set over   patched bench on the RTL copy and, in sign-off's gatesim,
                 hold-off; a flag on ``clk`` sees a clearing write at two    clear (specification, section 5.1).                         on the synthesized copy and the patched final netlist
                 ``clk`` edges; a toggle crossing misses events on
                 consecutive ``clk`` edges.
R33    serious   ``s_samp_ready`` falls one or two ``clk`` edges before the  The event is formed in ``clk`` at the sample port's gate    stall case ``+stall=stop_reset`` (STOP and a datapath
                 ``ctl_clk`` copy of ``RUNNING`` at a STOP and at once at a  from ``s_samp_valid``, the port's accept condition and a    reset with beats offered leave the flag clear)
                 datapath reset, so a flag built on that copy would be set   full skid register.
                 with no hold-off during a run.
R34    serious   Wiring a spare flop's ``RESET_B`` to the control reset      The RTL patch gives the capture no reset (its hold drops    sign-off's equiv and rtl checks of the patched layout, and
                 makes an asynchronous clear where the other sticky bits     during the control reset) and the flag an asynchronous      ``make eco-check-reset-x`` and ``check-reset-crossings`` on
                 reset synchronously, and equiv and rtl compare each         clear on the synchronized control reset, the styles that    the patched netlist
                 register's reset.                                           the spares carry (``RESET_B`` high through a spare
                                                                             inverter, and on the reset net).
R35    serious   The frozen scan check follows only buffers and inverters,   Each new register joins a chain of its own clock through a  ``make eco-check-scan`` with the shift simulation on the
                 so a chain through a spare MUX2 into a plain flop reads as  spare MUX2, and ``eco/scan_chains.py`` follows a MUX2       patched netlist, and ``make eco-check-scan-bad`` (a chain
                 broken, and a ``ctl_clk`` flop on a ``clk`` chain breaks    selected by ``scan_en`` into a spare flop.                  cut at the MUX2, a flop of the other clock)
                 the clock rule.
R36    serious   ``spare_01`` alone may not hold the flag, its logic, the    The patch was counted cell by cell before layout work       run eco-01 (``make eco-check-patch`` and its bad input),
                 read term, the scan multiplexer and a logic one, and the    (run eco-01: 37 spares in nine groups; 38 once a hold       sign-off's electrical and slack checks, and
                 event wire is about 1.5 mm long.                            buffer joined the flag's scan path), and every wire over    ``make eco-check-slack``
                                                                             150 um is driven by a spare buffer or inverter.
=====  ========  ==========================================================  ==========================================================  ==========================================================

9 Review of release 1.4
=======================

Release 1.4 is a base-layer revision built again from the RTL, whose one
change is clock gating of the register banks that do not load. A review
of its plan found five faults, each given in the table below with its
failing case, what the design now does and the test or run that covers
it.

=====  ========  ==========================================================  ==========================================================  ==========================================================
item   severity  failing case                                                fix                                                         covered by
=====  ========  ==========================================================  ==========================================================  ==========================================================
R37    serious   Load conditions taken from the workload break the memory    Each load condition is taken from every reader of the       the locked testbench's self-test and service runs on the
                 self-test: the workload reads the chip buffers' and tap     bank in the RTL (the readers column of the account's        gated RTL (16 of 16 runs) and, in sign-off's gatesim, on
                 memories' read registers only at a pop, so their compare    tables). The chip buffer's read register opens in the       the synthesized and final netlists
                 would see stale words after a self-test read, and the       cycle after any read of its port (``read_good_q`` or the
                 tap-window service reads would go missing.                  new ``test_read_q``), the tap memory's after any read
                                                                             issued (``read_issued_q``).
R38    serious   An enable without the reset term keeps a bank through a     Every new gate's enable is the load condition OR the        the locked testbench's reset runs (each domain alone, mid
                 reset of its domain: ``armed_q`` would survive a control    synchronized reset of its domain, and the account counts    traffic, and an access in the first cycle after) and
                 reset and commit defaults, ``port_position_q`` a datapath   reset edges as loads, as in the gates of release 1.3 (the   sign-off's reset check
                 reset.                                                      self-test controller's ``running`` holds the reset term).
R39    serious   The rtl check's proof does not end on this RTL at           ``patience = 10`` in the implementation's configuration     run rtl-04 (first gated unit, proof ended, 7 of 7) and the
                 ``patience = 3``, and a time-out reads like a gate form     (runs rtl-02 and rtl-03), and the first gated unit was      release run's rtl check
                 that the check cannot follow.                               judged by a whole-design rtl run before the form spread.
R40    serious   Gates inferred by synthesis cannot name the test pin and    Every gate is a ``clock_gate`` instance with its test       the scan check and its shift simulation on the final
                 stay shut in shift, while rtl, equiv and the scan check     enable on ``scan_en``; no gate is inferred. The scan        netlist, and ``make check-own-bad`` (a gate's test enable
                 hold ``scan_en`` low or trace through the gate.             check fails on a gate whose test enable is tied or          tied low, and one inverted)
                                                                             reaches ``scan_en`` through an odd number of inverters.
R41    moderate  Once the lock holds release 1.3's testbench, a sign-off of  The README says how releases 1.2 and 1.3 build from their   run lock-01 (clones of 1b14e71 and 00e35f8: lock fails,
                 the 1.2 or 1.3 commit fails its lock check, and the         commits, and that only their lock check fails there; the    design and bench pass 16 of 16), and the specification's
                 specification keeps the flag's spare-flop reason and        specification gives the flag's reason and section 11's      sections 5.1 and 11
                 release 1.3's cell and flop figures.                        figures for release 1.4.
=====  ========  ==========================================================  ==========================================================  ==========================================================
