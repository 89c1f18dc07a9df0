==========================================================
EQIC interface description
==========================================================

1 Ports
=======

The ports of ``eqic`` are listed in the table below. Every data port is
sampled or driven on the rising edge of the clock named.

=====================  =====  ======  ============  ===============================================
port                   dir    width   clock         function
=====================  =====  ======  ============  ===============================================
``clk``                in     1                     compute clock, 137.5 MHz
``ctl_clk``            in     1                     control clock, ``clk`` divided by two
``rst_n``              in     1       async         datapath reset, active low, synchronized to ``clk``
``ctl_rst_n``          in     1       async         control reset, active low, synchronized to ``ctl_clk``
``s_samp_data``        in     64      ``clk``       one chip: four streams, 8-bit I and Q
``s_samp_valid``       in     1       ``clk``       sample beat valid
``s_samp_ready``       out    1       ``clk``       sample beat accepted when high with valid
``m_sym_i``            out    10      ``clk``       soft symbol, I
``m_sym_q``            out    10      ``clk``       soft symbol, Q
``m_sym_code``         out    4       ``clk``       HS-DSCH code of the symbol, 1 to 15
``m_sym_valid``        out    1       ``clk``       symbol valid
``m_sym_ready``        in     1       ``clk``       symbol accepted when high with valid
``s_axi_awaddr``       in     12      ``ctl_clk``   AXI4-Lite write address
``s_axi_awvalid``      in     1       ``ctl_clk``
``s_axi_awready``      out    1       ``ctl_clk``
``s_axi_wdata``        in     32      ``ctl_clk``   write data
``s_axi_wstrb``        in     4       ``ctl_clk``   byte strobes (every write is taken whole)
``s_axi_wvalid``       in     1       ``ctl_clk``
``s_axi_wready``       out    1       ``ctl_clk``
``s_axi_bresp``        out    2       ``ctl_clk``   OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out    1       ``ctl_clk``
``s_axi_bready``       in     1       ``ctl_clk``
``s_axi_araddr``       in     12      ``ctl_clk``   AXI4-Lite read address
``s_axi_arvalid``      in     1       ``ctl_clk``
``s_axi_arready``      out    1       ``ctl_clk``
``s_axi_rdata``        out    32      ``ctl_clk``   read data
``s_axi_rresp``        out    2       ``ctl_clk``   OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out    1       ``ctl_clk``
``s_axi_rready``       in     1       ``ctl_clk``
``scan_en``            in     1                     scan shift enable, test enable of clock gates
``scan_mode``          in     1                     scan mode: bypasses reset synchronizers
``scan_in``            in     8                     scan chain inputs (stitched after placement)
``scan_out``           out    8                     scan chain outputs (tied low in the RTL)
=====================  =====  ======  ============  ===============================================

Both streams follow the valid/ready rule: a beat moves on a rising edge
where valid and ready are both high, and a source holds valid and data
until then. ``s_samp_ready`` and ``m_sym_valid`` are low while the
datapath is in reset, while it is clearing its tap memories, and while
it is stopped. The one exception is a symbol that was offered before a
STOP acted: it stays on the port, unchanged, until the sink takes it,
through the STOP, its flush and a memory self-test, and it is the first
symbol of the next run if the sink has not taken it by then.

1.1 Symbol latency
------------------

A serving block ends at the chip ``n`` with ``P(n) mod 16 = 15``, which
is an odd chip because ``START_POS`` is even. The equalizer runs 20
frames behind the input and filters chips ``n - 1`` and ``n`` in frame
``F = (n + 39) / 2``, which starts only when beats ``n + 39`` and
``n + 40`` are in the sample port. Beat ``n + 40`` is therefore the last
beat that the fifteen symbols of the block wait for. ``A`` is the rising
edge of ``clk`` at which that beat is accepted.

While the sink has taken every symbol of the run in the cycle in which
it was offered, the symbol of code ``k`` of the block must be offered on
``m_sym_valid`` no later than the cycle that ends with edge
``A + 168 + k``, so a ready sink takes it at that edge at the latest.
The bound is given for six lanes. At seven lanes, for runs without a
``TAP_DATA`` access to an equalizer tap, it is ``A + 174 + k`` (below).
At seven lanes such an access holds the next frame start even while the
port holds beats (specification, section 3.5). The bounds of the first
and the last code are given in the table below.

====  ===============  ===============  ==================  ==================
code  cycles, 6 lanes  cycles, 7 lanes  6 lanes, 137.5 MHz  7 lanes, 137.5 MHz
====  ===============  ===============  ==================  ==================
1     169              175              1,229 ns            1,273 ns
15    183              189              1,331 ns            1,375 ns
====  ===============  ===============  ==================  ==================

The bound follows from the frame schedule (section 3 of the
specification). ``E_F`` is the edge at which frame ``F`` starts, and row
``r`` is the cycle after edge ``E_F + r``. The sample port holds the beat
pair of the next frame and two more beats, and the raw window takes a
frame's pair in its row 2. Beat ``2F + 1 = n + 40`` is therefore accepted
no earlier than edge ``E_(F-2) + 6``, once the pair of frame ``F - 1`` has
moved up and both skid places have come free. Frames ``F - 1`` and ``F``
then start at most 54 cycles after the frame before, so
``E_F <= E_(F-2) + 108 <= A + 102``. From ``E_F`` the block reaches the
sink at the edges given in the table below.

=================  ========================================================
edge               event
=================  ========================================================
``E_F + 48``       equalizer output of chip ``n`` rounded (collected in
                   row 45)
``E_F + 49``       chip written into the serving output queue
``E_F + 50``       chip taken by the despreader's input register
``E_F + 51``       chip written into the block store, which closes the block
``E_F + 52``       block taken by the transform
``E_F + 64 + k``   code ``k`` loaded into the symbol register, ``12 + k``
                   steps later
``E_F + 65 + k``   code ``k`` written into the symbol FIFO and offered
``E_F + 66 + k``   code ``k`` taken by a ready sink
=================  ========================================================

The sum is ``102 + 66 + k = 168 + k`` cycles. It rests on three
properties of the schedule:

* With the sink ready, the symbol FIFO never holds more than one symbol
  and the transform steps in every cycle. The output queues then drain
  within each frame, and the regeneration and cancelled chips are ready
  frames ahead, so a frame whose beats are in the port starts as soon as
  the frame before ends. At six lanes a tap-window access holds a frame
  only while the sequencer is idle, that is while the frame still waits
  for its beats, and only until that access ends.
* Neighbor blocks never hold the transform at ``E_F + 52``. A neighbor
  block whose last chip the matched filter takes in frame ``M`` is taken
  by the transform between edges ``E_M + 65`` and ``E_M + 68`` (the
  latter when the serving block of frame ``M`` has it first, fed 12 or
  more steps, so that the neighbor block waits for it; specification,
  section 4) and holds it for 16 cycles, which ends before
  ``E_(M+1) + 52``. When a commit closes
  two neighbor blocks in frame ``M``, the second follows 28 cycles after
  the first and can hold the transform up to edge ``E_M + 111``. Commit
  chips lie on positions that are multiples of 16, so such a frame ``M``
  is always a multiple of eight frames away from the equalizer frame of
  a serving block's last chip, and frame ``M + 1`` ends no serving block.
* Gaps in the source only delay beat ``n + 40``, and the bound counts
  from its acceptance. The bound is reached exactly when the source
  offers every beat at once, because the port then takes beat ``n + 40``
  as early as it can.

At seven lanes a frame takes 46 cycles, so the same argument gives
``E_F <= E_(F-2) + 92 <= A + 86``. The serving block's last chip enters
the despreader's input register at edge ``E_F + 52`` and the transform
takes the block at ``E_F + 54``, so code ``k`` is taken at
``E_F + 68 + k``, that is ``A + 154 + k``. At two of the 16 phases of
``NB_POS - START_POS``, 0 and 1 modulo 16, the last chip of a neighbor
block enters the despreader at ``E_F + 56`` or ``E_F + 55``, and the
block takes the transform from the serving block at ``E_F + 58`` or
``E_F + 57``, when four or three of its steps have been fed
(specification, section 4). The serving block is then taken again at
``E_F + 74`` or ``E_F + 73``, and code ``k`` is taken at ``E_F + 88 + k``
or ``E_F + 87 + k``, that is ``A + 174 + k`` at most. The neighbor
decisions are then ready for the regeneration, and every frame whose
beats are in the port starts 46 cycles after the one before. The core
scenario runs of the unit tests measure these edges and hold each of the
16 phases at six and seven lanes to its bound (verification, section 12).

When the sink holds ``m_sym_ready`` low while a symbol is offered, the
symbol FIFO fills, the transform stops, and through the output queues and
the regeneration chips the frames stop too. Later symbols are then held
by those cycles and by the frames that they delay, and no bound is given
for the rest of the run. A STOP drops the symbols that have not yet been
offered, and a datapath reset drops every symbol (sections 4 and 5).

2 Registers
===========

The registers sit behind the AXI4-Lite slave on ``ctl_clk``. Addresses
are byte addresses of 32-bit words, and bits not listed read as zero.
Shadow registers (S) are copied into the datapath when it starts and at
a commit. The register map is given in the table below.

=======  =================  ====  ======  =========================================================================
addr     name               bits  type    function
=======  =================  ====  ======  =========================================================================
0x000    ``ID``             32    RO      ``0x45514943``
0x004    ``CTRL``           3     WO      bit 0 START, bit 1 STOP, bit 2 TEST (commands, read as zero)
0x008    ``STATUS``         7     RO/W1C  see section 2.1
0x00C    ``POSITION``       16    RO      serving position of the next beat to be accepted
0x010    ``START_POS``      16    RW      serving position of chip 0, even, 0 to 38398
0x014    ``COMMIT``         4     RW      write arms a commit at slot 0 to 14, read gives the arm (bit 31) and slot
0x020    ``STEP_EXP``       4     S       LMS step ``2^-STEP_EXP``
0x024    ``PILOT_AMP``      11    S       pilot reference amplitude, unsigned
0x028    ``SRV_X_FRAME``    18    S       serving code x state at position 0
0x02C    ``SRV_X_LOAD``     18    S       serving x state at the start or commit chip
0x030    ``SRV_Y_LOAD``     18    S       serving y state at the start or commit chip
0x034    ``NB_X_FRAME``     18    S       neighbor code x state at its position 0
0x038    ``NB_X_LOAD``      18    S       neighbor x state at the start or commit chip
0x03C    ``NB_Y_LOAD``      18    S       neighbor y state at the start or commit chip
0x040    ``NB_POS``         16    S       neighbor position at the start or commit chip
0x044    ``NB_MASK``        16    S       neighbor SF16 codes to decide, bit k for code k
0x048    ``NB_BANK``        1     S       neighbor tap bank to use
0x080    ``TAP_ADDR``       7     RW      tap window address, see section 2.2
0x084    ``TAP_DATA``       32    RW      tap window data, I in bits 31:16 and Q in bits 15:0
0x090    ``TEST_STATUS``    15    RO      memory self-test state and result, see section 2.3
0x094    ``TEST_FAIL``      32    RO      first failing read and failing read count, see section 2.3
=======  =================  ====  ======  =========================================================================

Shadow registers and ``START_POS`` reset to zero. Bit 0 of ``START_POS``
is read as zero. Address bits 1:0 are ignored, register bits above a
register's width are dropped, and writes to the read-only registers end
OKAY and change nothing. The range checks of section 3 apply to the
value that remains, so 0x00010006 written to ``START_POS`` is 6 and ends
OKAY. A shadow register reads the value written, not the active one.
``COMMIT`` reads the last slot written, and its arm bit clears when
``COMMIT_DONE`` sets or a reset clears the arm.
``POSITION`` loads ``START_POS`` at START, counts accepted beats, holds
its value at STOP and clears to zero on a datapath reset.

2.1 Status
----------

The ``STATUS`` bits are listed in the table below. A sticky bit is
cleared by writing one to it.

=====  ====================  ======  =====================================================
bit    name                  type    set when
=====  ====================  ======  =====================================================
0      ``RUNNING``           live    from START until a STOP acts (before its flush) or a
                                     datapath reset
1      ``ARMED``             live    a commit is armed and not yet done
2      ``COMMIT_DONE``       sticky  the regeneration has reached the commit chip
3      ``BOUNDARY_MISSED``   sticky  a slot boundary passed the input with no commit taken
4      ``DP_RESET_SEEN``     sticky  the control side saw a datapath reset or tap clear
5      ``DP_IN_RESET``       live    the datapath is in reset or clearing its taps
6      ``INPUT_STALLED``     sticky  the sample port refused a beat while the datapath ran
=====  ====================  ======  =====================================================

Bit 6 is carried by release 1.3 and later. In release 1.2 it reads as
zero.

``BOUNDARY_MISSED`` is set at every slot boundary other than chip 0 at
which no commit is taken (section 4), also while a commit for another
slot is armed. ``DP_RESET_SEEN`` is set at every ``ctl_clk`` edge at
which the control side sees the datapath in reset or the start of its
tap clear, so a write of one during a long reset leaves it set. It reads
one after a power-up in which the control reset ends before the tap
clear. From the edge at which ``DP_IN_RESET`` falls it is not set again
until the next datapath reset.

Bits 1 to 5 follow the datapath with the latencies given in the table
below, for an event at the ``clk`` edge ``E``. ``fc`` is the frame of
the commit chip (specification, section 3.5) and ``E + 1`` the next
``clk`` edge. A read of ``STATUS`` whose address is taken at or after
the ``ctl_clk`` edge given returns the new value, unless a write or a
reset has changed the bit in between. An earlier read may return either
value.

================================  =======================================  =====================
change                            event at ``E``                           ``ctl_clk`` edge
================================  =======================================  =====================
``ARMED`` clears and              frame ``fc + 14`` starts, or a STOP      first after ``E + 1``
``COMMIT_DONE`` sets              acts before it
``BOUNDARY_MISSED`` sets          the boundary chip passes the input       first after ``E + 1``
``DP_IN_RESET`` rises             the datapath reset acts                  second after ``E``
``DP_RESET_SEEN`` sets            the datapath reset acts                  third after ``E``
``DP_IN_RESET`` falls             the tap clear ends, 64 edges after the   second after ``E + 1``
                                  reset ends
================================  =======================================  =====================

``INPUT_STALLED`` is set by a stall event, which is defined at a rising
edge of ``clk`` at the sample port. An edge is a stall event when
``s_samp_valid`` is high and the beat is refused because both places of
the skid register are taken, while the port accepts beats. The port
accepts beats while the datapath runs, that is after START and until a
STOP ends acceptance, and while it is not flushing, not clearing its
taps and not in datapath reset. At such an edge ``s_samp_ready`` is low
for no other reason. A beat that is refused outside a run, after a STOP,
during the flush or the tap clear, or while the datapath is in reset
is not an event.

The bit is set at the first rising edge of ``ctl_clk`` after the ``clk``
edge of the event. An event at a ``clk`` edge that is also a ``ctl_clk``
edge therefore sets it one ``ctl_clk`` cycle later. A read of ``STATUS``
whose address is taken (``s_axi_arvalid`` and ``s_axi_arready`` high) at
or after that ``ctl_clk`` edge returns bit 6 set, unless the bit has
been cleared in between. An earlier read may return either value.

A write to ``STATUS`` with bit 6 set clears the bit at the ``ctl_clk``
edge ``W`` at which the write acts, which is the edge at which its
``s_axi_bvalid`` rises. A write with bit 6 clear leaves it as it is.
When the bit is set before ``W``, an event at the ``clk`` edge just
before ``W`` wins over the clear and leaves the bit set, and an event at
``W`` itself sets the bit again at the next ``ctl_clk`` edge, as the
rule above gives. Earlier events are cleared with the bit. A write that
finds the bit clear does not change it, and an event at the ``ctl_clk``
edge before ``W`` then sets the bit at ``W``.

A control reset clears the bit. Events at ``clk`` edges before the
``ctl_clk`` edge at which the control reset ends are dropped, so the bit
reads zero after the reset until an event at that edge or later sets
it. A datapath reset leaves the bit as it is. No event occurs while the
datapath is in reset, and an event before the reset acts still sets the
bit.

2.2 Tap window
--------------

``TAP_ADDR`` selects one tap, as the table below gives. It increments
by one, modulo 128, after every ``TAP_DATA`` access that ends OKAY.

============  ==========================================
address       tap
============  ==========================================
0 to 63       equalizer tap ``16s + k``
64 to 95      neighbor bank 0, tap ``8s + k`` (address - 64)
96 to 127     neighbor bank 1, tap ``8s + k`` (address - 96)
============  ==========================================

A ``TAP_DATA`` write stores the tap, and a read returns it. Both are
served in a free tap-memory port cycle. While the datapath runs, an
access to an equalizer tap is served after the last update write of a
frame, so a write is the value that the next frame reads and a read
returns the value after that frame's update.

2.3 Memory self-test
--------------------

``CTRL`` TEST starts the memory self-test of the specification, section
6.1. It tests the seven SRAMs at once, takes 5,192 ``clk`` cycles and
leaves the datapath stopped, every tap reading zero and the chip buffers
empty. The write of TEST ends OKAY once the test has started. The
result registers are given in the two tables below, and both read zero
after a datapath reset.

=====  ================  ================================================================
bit    name              meaning
=====  ================  ================================================================
0      ``BUSY``          the test runs
1      ``DONE``          a test has completed since the last TEST or datapath reset
2      ``FAIL``          some memory failed in that test
14:8   ``MEMORY_FAIL``   bit ``8 + m`` set when memory ``m`` had a failing read
=====  ================  ================================================================

=====  ==================  ==============================================================
bits   name                meaning
=====  ==================  ==============================================================
2:0    ``FIRST_MEMORY``    memory of the first failing read (lowest number on a tie)
3      ``FIRST_SOLID``     0 for the checkerboard background, 1 for the solid one
6:4    ``FIRST_ELEMENT``   March element of the first failing read, 1 to 5
15:8   ``FIRST_ADDRESS``   address of the first failing read
31:16  ``FAIL_COUNT``      failing reads over all memories, 12,160 at most
=====  ==================  ==============================================================

The memory numbers are 0 and 1 for the raw buffers, 2 and 3 for the
cancelled buffers and 4 to 6 for the tap memories of lane pairs 0 to 2.
``TEST_FAIL`` is zero while ``FAIL`` is clear. A TEST that is accepted
clears ``DONE``, ``FAIL``, ``MEMORY_FAIL`` and ``TEST_FAIL`` and sets
``BUSY``. A control reset does not touch the test or these registers.

The test starts one ``clk`` cycle before the ``ctl_clk`` edge ``B`` at
which the response to TEST rises, and ``DONE`` sets 5,192 ``clk`` cycles
later. A read of ``TEST_STATUS`` whose address is taken at or after
``ctl_clk`` edge ``B + 2,596`` returns ``DONE`` set, and an earlier read
may return either value.

3 Access outcomes
=================

Every request that meets another on one address or resource has the
outcome given in the table below.

=============================================================  ===================================================
case                                                           outcome
=============================================================  ===================================================
write and read arriving at the same edge                       the write is served first
write to a shadow register while ``ARMED``                     SLVERR, nothing changes
write to ``COMMIT`` while ``ARMED``, or with slot above 14     SLVERR, nothing changes
write of ``TAP_DATA`` to a neighbor bank in use while running  SLVERR, nothing changes
``CTRL`` START while running, STOP while stopped               OKAY, no effect
``CTRL`` with START and STOP both set                          STOP only
``CTRL`` TEST with START or STOP set                           SLVERR, nothing changes
``CTRL`` TEST while running, stopping or clearing the taps     SLVERR, nothing changes
``CTRL`` TEST or START while the self-test runs                 SLVERR, nothing changes
``CTRL`` STOP, alone or with START, while the self-test runs   OKAY, no effect
``TAP_DATA`` access while the self-test runs                    SLVERR, nothing changes
``START_POS`` or ``NB_POS`` above 38399, ``COMMIT`` slot 15    SLVERR, nothing changes
``CTRL``, ``COMMIT`` or ``TAP_DATA`` while ``DP_IN_RESET``      SLVERR, nothing changes
``TAP_DATA`` access not answered when the datapath reset acts  SLVERR, nothing changes
read or write of an unmapped address                           SLVERR, nothing changes
equalizer tap written by the window and by the update          the window write lands after the update
=============================================================  ===================================================

The slave serves one request at a time. A write arrives at the edge at
which the first of its address and data is taken, and a read at the
edge at which its address is taken. A write
that arrived no later than a read is served first. A channel takes its
next request only after the previous response has been accepted, so a
write offered while the previous write response waits for
``s_axi_bready`` arrives only after that response is accepted, and a
read that arrives meanwhile is served first. Every read that ends
SLVERR returns zero data. ``CTRL`` and ``TAP_DATA`` answer only after
the datapath has acted. A status event in the same cycle as a
write-one-to-clear of its bit leaves the bit set, and section 2.1 gives
the edges of this rule for ``INPUT_STALLED``. ``DP_IN_RESET`` follows
the datapath reset and the tap clear with the latencies of section 2.1.
``COMMIT_DONE`` sets only for a commit taken since the current arm, so the
done of a commit taken before a control reset is dropped.

Stopping lasts from the STOP until its flush has ended. A TEST is
refused for stopping only when its ``s_axi_bvalid`` rises at most 40
``ctl_clk`` cycles after that of the STOP (``L/2 + 13`` cycles for a
frame of ``L`` ``clk`` cycles, which is 54 at six lanes). A START that
reaches the datapath while it is stopping waits there until the flush
has ended, and is answered once it has started the run. It takes
``START_POS`` and the shadow registers as they stand then, which are the
values written before it, because the slave serves no other request
until it has answered. A STOP written after its response stops that run.

A neighbor bank is in use while running when it is the active bank of
the matched filter or of the regeneration, or the new bank of a commit
that has been taken. The old bank of a commit is in use until the commit
is done. Reads of a bank in use are served. The bank is checked once,
when the write reaches the datapath, and a write that passed is served
even if its bank comes into use while it waits for a port slot. ``ARMED`` clears when ``COMMIT_DONE`` sets.

4 Start, stop and commits
=========================

CTRL START copies every shadow register into the datapath and starts it
at chip 0 with position ``START_POS``. STOP ends acceptance, flushes the
pipeline and the symbol FIFO except a symbol already offered on the
port (section 1), and keeps the tap memories. A later START
begins a new run from chip 0 with the taps as they are, except after a
memory self-test, which leaves every tap at zero.

A commit is armed by writing its slot to ``COMMIT``. Shadow registers
cannot be written until ``COMMIT_DONE``. A chip passes the input at the
``clk`` edge at which it leaves the sample port's two-place skid
register for the chip buffers, so ``POSITION`` can be up to two chips
past the chip that passes. The commit is taken at the first chip whose
position equals ``2560 * slot`` and that passes the input while the
commit is armed. A commit taken at or after the edge at which a STOP
acts is dropped by the flush, and the arm carries into the next run.
The matched filter, the regeneration and the equalizer each switch to
the committed values when their own chip index reaches that chip. The
old neighbor bank stays untouched until the regeneration has switched,
and ``COMMIT_DONE`` sets at that point.

5 Resets
========

Each reset acts at the second or third rising edge of its own clock
after the port falls and ends at the second or third edge after it
rises. The clock must run meanwhile, and the port must stay low for at
least four cycles of that clock. From the edge at which the reset acts,
``s_samp_ready`` and ``m_sym_valid`` (for ``rst_n``) or the AXI4-Lite
ready and response valid outputs (for ``ctl_rst_n``) are low until the
reset has ended. Each of them falls at that edge on a clock-launched
path that the timing analysis covers.

A datapath reset (``rst_n``) alone flushes the windows, lanes, chip
buffers, symbol FIFO and sequencer, clears every tap memory word in 64
cycles (both neighbor banks included), stops the datapath, clears the
commit arm and sets ``DP_RESET_SEEN``. Shadow registers keep their
values. The symbol offered on the port when the reset acts is dropped.
``s_samp_ready`` and ``m_sym_valid`` stay low until the clear
has ended and software has written START again, and the first beat then
accepted is chip 0 at the ``START_POS`` of that START. The control side
sees the reset through a two-flop synchronizer. A ``CTRL`` or
``TAP_DATA`` request that the datapath has not answered when the reset
acts, or that arrives during it, ends with SLVERR and changes nothing.

A datapath reset during a memory self-test ends the test at once and
clears ``TEST_STATUS`` and ``TEST_FAIL``. The tap clear that follows
every datapath reset leaves the taps at zero.

A control reset (``ctl_rst_n``) alone returns the AXI slave, the shadow
registers, ``START_POS``, ``TAP_ADDR`` and the sticky status bits to
zero and clears the commit arm. The datapath runs on with its active
values and its running code generators. A commit taken before the arm
is cleared completes, on every unit, with the values taken with it. An
event that the datapath sends during the control reset, such as the
done of that commit, is dropped. A ``CTRL`` command that the datapath
took by the edge at which the control reset acts still runs, and one
that it had not taken is dropped. A ``TAP_DATA`` access that the control
reset catches before its write has reached the tap memory is dropped and
changes nothing, and one whose write has reached it stays written.
Neither a command nor an access caught by the reset gives a response,
and the next request after the reset gets its own. A memory self-test
runs on through a control reset, and its result stays readable.
