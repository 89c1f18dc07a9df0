==========================================================
EQIC chip equalizer and interference canceller
==========================================================

1 Design
========

EQIC is the chip-level MMSE equalizer and neighbor-cell interference
canceller of an HSDPA handset receiver. It is hardened as one flat IHP
SG13G2 macro named ``eqic`` and closes at 137.5 MHz at the slow corner.
The block takes two receive antennas, each sampled twice per chip at
3.84 Mcps, and delivers the fifteen HS-DSCH codes of the serving cell as
10-bit soft symbols.

The strongest neighbor cell is estimated, detected and subtracted before
the serving cell is equalized. A 32-tap matched filter collects the
neighbor's chips, a fast Hadamard transform makes QPSK decisions on its
active SF16 codes, and the decisions are spread, scrambled and filtered
again through the neighbor channel. The result is subtracted from the
delayed raw samples. A 64-tap equalizer then runs on the cancelled
samples, trained by a normalized LMS update on the serving pilot, and
the same transform unit despreads its output.

The block is one flat level. It has no partition, so there is no flat
timing across a hierarchy to run.

The main figures are given in the table below.

=====================================  ==================================
item                                   value
=====================================  ==================================
compute clock ``clk``                  137.5 MHz (7.27 ns)
control clock ``ctl_clk``              68.75 MHz, ``clk`` divided by two
chip rate                              3.84 Mcps, 35.8 ``clk`` cycles a chip
frame                                  one chip pair, 54 cycles at six lanes
lanes (``LANES``)                      6 (5 and 7 synthesize, section 3)
SRAMs                                  four 2P 256x32, three 1P 64x64
cells at synthesis                     about 32,000
=====================================  ==================================

2 Signal processing
===================

This section defines every result bit-exactly. The Python model in
``model/`` follows it, and the RTL matches the model. No result depends
on the lane count.

2.1 Notation
------------

Complex values have integer I and Q parts. Every operation below acts on
I and Q separately unless it is a product.

================  ===========================================================
term              meaning
================  ===========================================================
``RND(v, s)``     ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``v`` for
                  ``s = 0`` (round half up)
``SAT(v, w)``     ``v`` clamped to ``[-2^(w-1), 2^(w-1) - 1]``
``TRUNC(t)``      ``floor(t / 16)``, the upper 12 bits of a 16-bit tap
``conj(a)``       ``(aI, -aQ)``
``a * b``         ``(aI bI - aQ bQ, aI bQ + aQ bI)``, full width
``sgn(v)``        ``+1`` for ``v >= 0``, else ``-1``
``w_k(i)``        ``(-1)^popcount(bitrev4(k) & i)``, chip ``i`` of the
                  SF16 OVSF code ``k`` (0 to 15)
================  ===========================================================

Products and sums keep full width. Each result that leaves a unit is
rounded and saturated once, with the shift and width given below. This
follows the pipelines of "Real Time Image Processing based on
Reconfigurable Hardware Acceleration" (section 3), which let
intermediate widths grow and round only at the final update.

2.2 Samples, chips and positions
--------------------------------

Beats are counted from the first beat accepted after the datapath is
started (chip ``n = 0``). Each beat carries four streams ``s``, listed
in the table below with their bits.

======  ==================  ==============  ==============
stream  antenna, phase      I bits          Q bits
======  ==================  ==============  ==============
0       antenna 0, early    63:56           55:48
1       antenna 0, late     47:40           39:32
2       antenna 1, early    31:24           23:16
3       antenna 1, late     15:8            7:0
======  ==================  ==============  ==============

Each part is an 8-bit two's complement number. ``x_s[n]`` is the sample
of stream ``s`` in beat ``n``, and ``x_s[n] = 0`` for ``n < 0``.

The serving position of chip ``n`` is ``P(n) = (START_POS + n) mod
38400``. ``START_POS`` is even, so every frame (chips ``2f`` and
``2f+1``) starts on an even position. A slot boundary is a position
that is a multiple of 2560.

The neighbor position ``Q(n)`` starts at ``Q(0) = NB_POS`` and counts
with the chips modulo 38400. At a commit (section 2.9) it is loaded with
the committed ``NB_POS`` at the commit chip.

2.3 Scrambling codes
--------------------

Each cell's downlink scrambling code comes from the Gold code generator
of 3GPP TS 25.213 (section 5.2.2), with the I and Q taps of its
figure 11. The state is two 18-bit registers ``x`` and ``y`` (bit 0 is
the oldest). One step is::

  x' = {x[0] ^ x[7], x[17:1]}
  y' = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]}

The chip of a state is ``S = (1 - 2 zI, 1 - 2 zQ)`` with::

  zI = x[0] ^ y[0]
  zQ = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
       ^ y[12] ^ y[13] ^ y[14] ^ y[15]

Software loads states, never code numbers. ``*_X_FRAME`` is the x state
of the code at position 0, and ``*_X_LOAD`` and ``*_Y_LOAD`` give the
state at the position where the generator is loaded (the start chip or a
commit chip). The serving generator state ``G_srv(n)`` is:

* ``(SRV_X_LOAD, SRV_Y_LOAD)`` at chip 0 and at a commit chip;
* ``(SRV_X_FRAME, 0x3FFFF)`` at any other chip with ``P(n) = 0``;
* one step from ``G_srv(n-1)`` otherwise.

The neighbor generator ``G_nb(n)`` follows the same rule with the
``NB_`` registers and ``Q(n)``. ``S_srv(n)`` and ``S_nb(n)`` are the
chips of these states.

2.4 Neighbor matched filter and decisions
-----------------------------------------

The neighbor channel is 32 taps ``h_s[k]`` (stream ``s`` 0 to 3, delay
``k`` 0 to 7, tap index ``8s + k``), 16-bit I and Q, in the bank that is
active at the chip. The matched filter output for chip ``m >= 0`` is::

  z[m] = SAT(RND(sum_s sum_k conj(TRUNC(h_s[k])) * x_s[m + k], 8), 12)

It is descrambled to ``u[m] = z[m] * conj(S_nb(m))``.

A neighbor block is a run of chips that ends at a chip with
``Q(m) mod 16 = 15`` or at the chip before a commit chip. Chip ``m`` of
a block sits at index ``i = Q(m) mod 16``, and indexes that no chip of
the block fills hold zero. For each code ``k``::

  D[k] = sum_i u_i w_k(i)

With ``NB_MASK`` as active at the last chip of the block, the decision
is ``b_k = (sgn(D[k]I), sgn(D[k]Q))`` for a code whose mask bit is set,
and zero otherwise. The block is spread again and scrambled, so each of
its chips gets the regeneration chip::

  v(i) = sum_k b_k w_k(i)                 (parts -16 to 16)
  c[m] = v(Q(m) mod 16) * S_nb(m)          (parts -32 to 32, 7 bits)

``c[m] = 0`` for ``m < 0``.

2.5 Regeneration and cancellation
---------------------------------

With the neighbor bank active at chip ``n``, the regenerated sample of
stream ``s`` is::

  r_s[n] = SAT(RND(sum_k TRUNC(h_s[k]) * c[n - k], 4), 8)

and the cancelled sample is ``xc_s[n] = SAT(x_s[n] - r_s[n], 8)``, with
``xc_s[n] = 0`` for ``n < 0``.

2.6 Equalizer
-------------

The equalizer has 64 taps ``w_s[k]`` (stream ``s``, delay ``k`` 0 to
15, tap index ``16s + k``). ``W_f`` is the tap set that frame ``f``
reads. For both chips of frame ``f``::

  y[n] = SAT(RND(sum_s sum_k TRUNC(w_s[k]) * xc_s[n + 8 - k], 9), 12)

A tap of 8192 (0.25) on ``k = 8`` passes a sample at unit gain.

2.7 Normalized LMS update
-------------------------

The update runs once a frame with the error of its first chip
``n = 2f``. ``PILOT_AMP``, ``STEP_EXP`` and the serving code are those
active at chip ``2f``::

  d      = PILOT_AMP (1 + j) * S_srv(2f)
  e      = SAT(d - y[2f], 12)
  power  = sum_s sum_k xc_sI[2f + 8 - k]^2 + xc_sQ[2f + 8 - k]^2
  L      = floor(log2(power)), or 0 when power = 0
  shift  = max(L + STEP_EXP - 13, 0)
  p_s[k] = e * conj(xc_s[2f + 8 - k])
  W_f+1  = SAT(w_s[k] + RND(p_s[k], shift), 16) for every tap

Chip ``2f + 1`` is filtered with ``W_f``, and ``W_f+1`` is first read by
frame ``f + 1``. ``W_0`` is the content of the tap memories when the
datapath starts.

2.8 Serving despreader
----------------------

The equalizer output is descrambled to ``q[n] = y[n] * conj(S_srv(n))``.
A serving block holds the chips whose positions lie in one aligned
group of 16 (``P(n) div 16``), at index ``P(n) mod 16``. The first block
after a start holds zeros at the indexes before chip 0. For codes ``k``
1 to 15::

  D[k]   = sum_i q_i w_k(i)
  sym[k] = SAT(RND(D[k], 6), 10)

The symbols leave in code order, code 1 first, with ``m_sym_code = k``.

2.9 Slot commits
----------------

Software writes the next slot's values into shadow registers and arms a
commit with a boundary slot. The commit is taken at the first chip
``n`` with ``P(n) = 2560 * slot`` that passes the input (interface
description, section 4) while the commit is armed, the commit chip.
From that chip on, every value of section 2 uses the committed values:
parameters, code states, ``NB_POS``, ``NB_MASK`` and the neighbor bank.
Each unit of the pipeline switches when its own chip index reaches the
commit chip, so the results are exactly those of a switch at that chip.
Section 4 of the interface description gives the register-level rules.

A slot boundary at which no commit is taken, also while a commit for
another slot is armed, changes nothing and sets a status bit. Chip 0 is
not counted as such a boundary, because START has just loaded every
value. A commit armed while the datapath is stopped is taken in the
next run, at chip 0 when ``P(0)`` is its boundary.

2.10 Stop and restart
---------------------

STOP drops every chip in flight. A neighbor or serving block that has
not reached its last chip gives no decisions and no symbols, and a
commit taken before the STOP acts counts as done. The next START
begins again at chip 0, with every value before chip 0 at zero
(sections 2.2, 2.4 and 2.5) and the tap memories as they are.

3 Frame schedule
================

The lanes work in frames of one chip pair. A frame holds 320 complex
multiply-accumulate operations, listed in the table below.

================================================  ==========
work per frame                                    operations
================================================  ==========
equalizer, 64 taps, chips 2f and 2f+1             128
normalized LMS update of the 64 taps, error 2f    64
matched filter, 32 taps, two chips                64
regeneration, 32 taps (4 streams x 8), two chips  64
================================================  ==========

At ``LANES`` lanes a frame takes ``ceil(320 / LANES)`` cycles: 64, 54
or 46. Every unit of the pipeline works in the same frame on its own
chip pair, so a frame advances the matched filter, the regeneration and
the equalizer by two chips each. The schedule is static. It is built
and checked by ``scripts/frame_schedule.py``, which writes the tables of
``rtl/frame_schedule_pkg.sv`` for 5, 6 and 7 lanes.

The block is built and signed off at six lanes. At five and seven lanes
the RTL synthesizes and the core scenario runs of the unit tests match
the model. Some lane pairs then have no equalizer window, and their
equalizer taps are served between frames (section 3.5). The testbench
fails at five lanes, whose 64-cycle frame is longer than the 54 cycles
per chip pair and the symbol latency that it allows, and at seven lanes
in the self-test, which then covers a fourth tap memory that the
testbench does not know. The verification document lists these runs in
section 6.

3.1 Lane shares
---------------

Each lane holds a fixed share of the taps. The two lanes of a pair read
one word of their tap memory together (bits 31:0 for the even lane, 63:32
for the odd lane) and always run the same kind of operation, so a pair
is scheduled as one unit. A neighbor tap serves both the matched filter
(conjugated) and the regeneration, in separate reads because the two
units may use different banks during a commit. The shares are given in
the table below.

=======  =====  =================  ================  ===========================
lanes    pair   lanes of the pair  equalizer taps    neighbor taps per lane
=======  =====  =================  ================  ===========================
5        0      0, 1               12 each           4 of stream 0, 3 of stream 2
5        1      2, 3               12 each           4 of stream 1, 3 of stream 3
5        2      4                  16                2 of stream 2, 2 of stream 3
6        0      0, 1               11 each           4 of stream 0, 1 of stream 3
6        1      2, 3               11 each           4 of stream 1, 1 of stream 3
6        2      4, 5               10 each           4 of stream 2, 2 of stream 3
7        0 - 2  0 to 5             10 each           4 of stream 0, 1 or 2
7        3      6                  4                 8 of stream 3
=======  =====  =================  ================  ===========================

Equalizer taps are dealt out in the order of their index ``16s + k``
to the lanes in the order 0, 1, 4, 5, 2, 3 at six lanes (0, 1, 4, 2, 3
at five and 0, 1, 4, 5, 2, 3, 6 at seven). Pair 2 comes second because
its lanes stand across the window spine from lanes 1 and 2 (section 7),
so a stream that two pairs share is read by two lanes one above the
other. The neighbor taps of a stream go in delay order to the lanes that
take that stream, lowest lane first. The equalizer taps of each lane at
six lanes are given in the table below.

=====  ====  ================  ====================  ====================
lane   pair  taps ``16s + k``  first tap ``(s, k)``  last tap ``(s, k)``
=====  ====  ================  ====================  ====================
0      0     0 to 10           (0, 0)                (0, 10)
1      0     11 to 21          (0, 11)               (1, 5)
4      2     22 to 31          (1, 6)                (1, 15)
5      2     32 to 41          (2, 0)                (2, 9)
2      1     42 to 52          (2, 10)               (3, 4)
3      1     53 to 63          (3, 5)                (3, 15)
=====  ====  ================  ====================  ====================

Each tap memory holds the words listed in the table below. Word ``j`` of
a region holds tap ``j`` of the lane's share in each half.

=========  ===========================================
words      content
=========  ===========================================
0 to 15    equalizer taps
16 to 31   neighbor bank 0
32 to 47   neighbor bank 1
48 to 63   unused, cleared with the rest
=========  ===========================================

3.2 Slot map
------------

A slot is one lane operation. An equalizer filter slot of chip 2f reads
its tap, and so does every first slot of a neighbor tap, whose second
slot reuses it for the other chip. The update of a tap and the filter of
chip 2f+1 share one read: the update comes first, and the updated tap is
written five rows after the read. Reads of the update phase fall on
every other row, so the writes take the rows between them. The slot map
at six lanes is given in the table below (rows of a 54-cycle frame).

========  ======================================  ==========================
slots     pairs 0 and 1                           pair 2
========  ======================================  ==========================
0 - 9     equalizer chip 2f                       equalizer chip 2f
10 - 11   equalizer chip 2f, then idle            matched filter
12 - 17   matched filter (2 taps), stream 3       matched filter, stream 3
18 - 19   update and chip 2f+1                    matched filter
20 - 39   update and chip 2f+1                    update and chip 2f+1
40 - 53   pair 0: stream 0, then matched filter;  matched filter, stream 2,
          pair 1: matched filter, stream 1,       matched filter
          matched filter
========  ======================================  ==========================

The updated taps are written in rows 23 to 43. The free port rows at six
lanes are 11 to 21 (odd) and 45 to 53 (odd), with row 23 also free for
pair 2.

3.3 Pipeline
------------

The frame sequencer decodes one row per cycle and registers every
control, so no decode path reaches the lanes. The offsets of one slot,
counted from the cycle in which its row is decoded, are given in the
table below.

======  ===============================================================
cycle   step
======  ===============================================================
0       row decoded, tap memory access registered
1       tap memory access (the update write of row ``r - 5`` included)
3       read data register valid, operand registers load
4       multiply, product register loads
5       accumulate, or round, add and saturate an updated tap
6       a finished partial sum is collected from the lane's accumulator
        by the lane reduction
9       rounded unit output valid
======  ===============================================================

A lane keeps two accumulators, one for each chip of the pair. A finished
partial sum stays in its accumulator for at least the cycle after its
last accumulation, because the next group on that accumulator starts at
least one slot later, and the lane reduction collects it in that cycle.
The lane reduction sums all lanes of a collection with one registered
adder tree and may add an output over several collections in one of two
accumulators. At six lanes the collections fall in the rows
given in the table below.

==========  =================  =========================
row         output             lanes
==========  =================  =========================
15, 16      y chip 2f          4, 5, then 0 to 3
18 - 21     z, partial         4, 5, then 0 to 3
22, 23      r stream 3         all
25          z chip b, partial  4, 5
45          y chip 2f+1        all
46 - 49     z, partial         2, 3, then 4, 5
52 - 57     r streams 0, 1, 2  0, 1, then 2, 3, then 4, 5
58, 59      z                  all
==========  =================  =========================

The error of chip 2f is registered in row 20, one row before the first
update operand loads. The window power is kept as a running sum: each
frame adds the two chips that enter positions 14 and 15 and removes the
two that left positions 0 and 1, one complex sample per cycle, so the
normalized shift is ready in row 14.

The frame sequencer counts the update loop, from the last product of
chip 2f to the first tap write carrying its error, and asserts the limit
of 14 cycles. The loop and the sustained rate at each lane count are
given in the table below, as measured by the core scenario run of the
unit tests (``tests/unit/core_run.py --chips 2000 --lanes N``, seed 1,
input always valid, output always ready).

=======  ============  ====================
lanes    update loop   cycles per chip pair
=======  ============  ====================
5        8 cycles      63.85
6        9 cycles      53.87
7        10 cycles     45.89
=======  ============  ====================

The rate is a little below the frame length because the sample port
takes a few beats ahead of the first frame.

3.4 Windows and unit lags
-------------------------

The windows shift by two chips at the end of row 2 of every frame, after
the last operand of the frame before has loaded. The unit lags are whole
frames, as the table below gives for frame ``F`` (counted from 0 at the
start).

==================  ===============  ==================  =========================
unit                first chip       lag                 window
==================  ===============  ==================  =========================
matched filter      2F - 8           4 frames, 8 chips   raw, 2F - 8 to 2F + 1
regeneration        2F - 28          14 frames           chips c, 2F - 35 to 2F - 27
equalizer           2F - 40          20 frames           cancelled, 2F - 47 to 2F - 31
==================  ===============  ==================  =========================

The raw window holds one chip more than the matched filter spans,
because a beat pair enters as chips 2F and 2F + 1 while the filter pair
starts on an even chip. The windows take zeros for chips before chip 0,
and a unit whose chips are still negative runs on them with its results
dropped. The windows are not cleared between runs, because each unit
starts only after its window has been filled again. The running window
power restarts from zero at frame 10, when the cancelled window holds
only zeros.

A frame starts when all of the following hold:

* the sample port holds the next beat pair;
* the regeneration stage holds two chips from the despreader, once the
  regeneration is active;
* the cancelled stage holds two chips from the cancelled buffers, four
  frames before the equalizer is active;
* the neighbor and serving output queues (four entries each) have room
  for the two chips that the frame will add;
* no tap-window access is in progress while the sequencer is idle;
* no equalizer tap access is waiting for a pair that has no equalizer window.

The raw chip buffers delay the raw samples from the port to the cancel
unit, which runs after the last regenerated sample of a frame. The
cancelled buffers hand the cancelled chips to the cancelled window.

3.5 Commits, stop and the tap window
------------------------------------

A commit is taken when its chip passes the input and switches each unit
at the frame whose first chip is the commit chip ``2 fc``. The switching
frames are given in the table below.

=========================================  ==============
step                                       frame
=========================================  ==============
neighbor generator loaded, block closed    fc + 3, row 1
matched filter bank, mask, x frame         fc + 4
regeneration bank, commit done             fc + 14
serving generator loaded                   fc + 19, row 1
pilot, step, serving x frame               fc + 20
=========================================  ==============

STOP ends acceptance at once, lets the running frame finish with its tap
writes, and flushes the pipeline 24 cycles after the last row. A START
that arrives during that time is held in the register crossing, unanswered,
until the flush has ended, and then starts the run. The flush keeps a
symbol that the symbol FIFO has offered and the sink has not taken, so
that the port holds valid and data until the transfer. The number of
updates before a STOP therefore depends on how many frames had started.

A tap-window access uses a row that no lane access takes. A half-word
write is a read-modify-write of the pair's word, because the bit masks
of the macro are tied. An equalizer tap is accessed only in rows after
the frame's last update write that leave room for the write-back (rows
45, 47 and 49 at six lanes).

At five lanes pair 0, and at seven lanes every pair, has no such row,
because its last update write falls in one of the last five rows of the
frame. The generator marks these pairs. A request for an equalizer tap
of a marked pair holds back the next frame start, and the tap service
takes it once the sequencer is idle, as it takes any access started
between frames. While the sample port holds beats, each such access
therefore delays the frames until it is answered. Neighbor taps have
free rows at every lane count and never hold a frame.

After a datapath reset the tap memories are cleared in 64 cycles, one
word of all memories per cycle.

4 Interfaces and units
======================

The ports, registers and the outcome of every access are specified in
the interface description.

The units of the block are listed in the table below. Each is one module
in its own file, and the SRAMs, clock gates and synchronizers sit behind
wrappers.

=====================  ===========================================================
unit                   function
=====================  ===========================================================
``eqic``               top level, commit crossing and per-unit parameter sets
``sample_port``        skid register and fork to the raw buffers and the raw
                       window with joined backpressure, input stall capture
``chip_buffer``        FIFO of chip words over one 2P 256x32 SRAM (four copies)
``cancel_unit``        raw minus regenerated sample, saturated to 8 bits
``sample_window``      cancelled, raw and regeneration windows in flops
``lane``               complex multiply-accumulate and tap update (``LANES``)
``tap_memory``         one 1P 64x64 SRAM for a lane pair, read data registered
``tap_service``        tap window accesses and the tap clear after reset
``memory_test``        March C- self-test of the seven SRAMs and its results
``frame_sequencer``    per-frame schedule of lanes, tap memories and windows
``lane_reduce``        sum of the lane partial results, one rounding per output
``lms_error``          pilot reference, error, window power and step shift
``code_generator``     scrambling code state and position (serving, neighbor)
``despreader``         one time-shared transform: neighbor decisions,
                       regeneration chips and serving symbols
``symbol_fifo``        16-entry symbol FIFO and the symbol port
``axi_regs``           AXI4-Lite slave, register file, commit arm and status
``regs_crossing``      ``clk`` side of the commands and events of ``axi_regs``
``regs_synchronizer``  two-flop synchronizer of the datapath reset to
                       ``ctl_clk``
``reset_sync``         reset synchronizer with scan bypass
``clock_gate``         wrapper of ``sg13g2_slgcp_1``
``sram_2p_256x32``     wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``sram_1p_64x64``      wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
=====================  ===========================================================

The sample port feeds two consumers, the raw buffers and the raw window,
and joins their backpressure as the bumper node of "Compiling Text
Analytics Queries to FPGAs" (section V) does: each consumer's valid is
the beat's valid ANDed with the other consumer's ready, and the port's
ready is the AND of both readies.

The despreader computes each regeneration chip directly as
``v(i) = M - 2 popcount(mask & (sign ^ w(i)))`` for each part, where
``M`` is the number of decided codes, which equals the inverse transform
of section 2.4 with fewer adders than a second pass of the transform.

The transform takes one block at a time. A block is fed one index a
step for 16 steps, and code ``k`` leaves the last stage ``12 + k`` steps
after the block's first step. A closed neighbor block goes first,
because its decisions are due when the regeneration reaches its first
chip, which can be one frame after the frame of its last chip, while
the serving symbols have no such deadline. A neighbor block that closes
while a serving block is being fed takes the transform from it, as long
as fewer than 12 of the serving block's steps have been fed and no
earlier block is still leaving the last stage. The serving block then
stays in its store and is fed again from index 0 once the neighbor
block has been fed. At six lanes a neighbor block closes 12 or more
steps after the serving block of its frame starts, so it waits for that
block instead. At five and seven lanes it takes the transform once for
each serving block at two of the 16 phases of ``NB_POS - START_POS``
(0 and 1 modulo 16), which holds that block's symbols 19 or 20 cycles
longer at seven lanes and 23 or 24 at five (interface description,
section 1.1).
The frame schedule tables in ``frame_schedule_pkg`` are generated by
``scripts/frame_schedule.py``, which also checks them.

5 Clocks, resets and modes
==========================

``clk`` is the compute clock. ``ctl_clk`` is the same source divided by
two outside the block, rising with every other rising edge of ``clk``.
Both are defined on their ports in one SDC, and paths between them are
timed as synchronous at one ``clk`` period. No synchronizer is used
between them. Every event that crosses between the clocks is a level
held until the other side acknowledges it, or a toggle, and a control
strobe is edge-detected in ``clk`` so that it acts once.

Each domain has its own active-low reset (``rst_n`` for ``clk``,
``ctl_rst_n`` for ``ctl_clk``). The port may change at any time, and a
two-flop synchronizer of the domain's clock samples it for assertion as
well as release. The domain therefore enters reset at the second or third
rising edge of its clock after the port falls, and leaves it at the
second or third edge after the port rises. The clock must run while the
reset is low, and each reset must be held low for at least four cycles
of its own clock. In ``scan_mode`` the synchronizers are bypassed and the
SRAM enables are held off.

Inside the datapath the synchronized reset clears the registers
asynchronously. Every register whose output is read by the other domain
is reset synchronously instead, and so is every register of the control
domain, except the two registers of the input stall flag (section 5.1).
A reset in one domain then changes what the other domain sees only at a
clock edge, on paths that the timing analysis covers, and the
running domain never samples a register while its asynchronous clear
acts. The AXI4-Lite ready and response valid outputs, ``s_samp_ready``
and ``m_sym_valid`` are held low from the edge at which the reset acts,
each through a term of the clock-launched synchronized reset, so that
the asynchronous clears behind them never reach the port. The symbol
data outputs count only while ``m_sym_valid`` is high. The structural check
of section 1.6 of the verification document lists every register that
samples an asynchronous clear of the other reset, and every output port
that such a clear reaches without that term, and there must be none.

The sign-off modes are ``func`` (``scan_mode`` and ``scan_en`` low) and
``shift`` (both high, both clocks at 20 MHz).

The datapath reset is synchronized per region: each lane, the sample
windows, the lane reduction and the despreader have a synchronizer of
their own beside them, and the rest of the datapath shares one. All
regions enter and leave reset within one cycle of each other, which is
harmless because the tap clear of 64 cycles follows and nothing runs
before START.

5.1 Input stall flag
--------------------

The front end streams one beat per chip and can absorb a hold-off of the
sample port only briefly. Software must therefore learn after a run
whether the block held the front end off, and ``STATUS`` bit 6
(``INPUT_STALLED``) is a sticky flag that tells it. The interface
description, section 2.1, gives the event, the latency, the clearing and
the resets of the bit.

The event is formed in ``clk`` at the sample port's own gate, from
``s_samp_valid``, the port's accept condition and a full skid register.
The ``ctl_clk`` copy of ``RUNNING`` is not used. At a STOP,
``s_samp_ready`` falls one or two ``clk`` edges before that copy does,
and at a datapath reset it falls at once, so a beat held there under the
valid/ready rule would set the flag with no hold-off during a run.

The flag takes the two registers listed in the table below.

=================================  ===========  ==========================================
register                           clock        function
=================================  ===========  ==========================================
``u_sample_port.stall_capture_q``  ``clk``      set by the event, held until the flag is
                                                set
``u_axi_regs.input_stalled_q``     ``ctl_clk``  sticky flag, set by the capture over a
                                                clearing write
=================================  ===========  ==========================================

One register cannot carry the flag. A single flop on ``ctl_clk``
samples the event at every other ``clk`` edge only and misses a hold-off
of one cycle. A toggle crossing misses two events on consecutive ``clk``
edges, because the second toggle undoes the first before ``ctl_clk``
samples it. The capture is therefore a level held until the other side
acknowledges it, and the set flag is the acknowledge. The hold is the
synchronized control reset ANDed with the inverted flag. Both paths
between the registers are timed as synchronous at one ``clk`` period.

The capture has no reset of its own. While the control reset is
asserted the hold is low, so the capture is emptied and keeps only the
event of the current edge. The datapath reset does not touch it, so an
event captured before that reset acts still sets the flag. The flag is
cleared asynchronously by the synchronized control reset, unlike the
other sticky bits. Release 1.3 added the flag on the metal layers alone
and drew it on a spare flop, whose ``RESET_B`` took that reset directly,
because the spare groups hold no tie-high cell for a synchronous clear.
From release 1.4 the flag is an ordinary register of the RTL, and it
keeps that reset so that the block behaves exactly as release 1.3 did at
every reset; the reason of the spare flop no longer holds. The same
synchronized reset forces the hold low, so no ``clk`` register samples
the flag while its clear acts.

6 Memories
==========

The block holds seven SRAMs at six lanes, as the table below lists.
``A_DLY`` and ``B_DLY`` are tied to 1 and every bit mask, the BIST
bit masks included, is tied high, because every access writes a whole
word. The BIST ports serve only the memory self-test of section 6.1.

==================  ===============================  ==================  =====
memory              macro                            size (um)           count
==================  ===============================  ==================  =====
raw buffer          RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97     2
cancelled buffer    RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97     2
tap memory          RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36      3
==================  ===============================  ==================  =====

The macro area is 536,534 um2. The read data of every macro arrives about
5.2 ns after the clock edge at the slow corner, so it is registered with
no logic in between. The SRAMs sample address and data late: their
views ask 0.85 to 1.20 ns of hold on these pins at the slow corner. The
SRAM clock pins are therefore clocked 1.0 ns before the flops (section
8.2), which meets that hold with no delay cells and gives the read data
1.0 ns more.

6.1 Memory self-test
--------------------

A self-test controller on ``clk`` tests every array through the macros'
own BIST ports at the full clock rate. Software starts it with ``CTRL``
bit 2 (TEST) while the datapath is stopped and reads the result from
``TEST_STATUS`` and ``TEST_FAIL`` (interface description, sections 2.3
and 3). The seven memories are tested at once, from one address counter
and one operation sequence. The memory numbers used by the registers are
given in the table below.

======  ==================  ==============  ============================
number  memory              size            directions tested
======  ==================  ==============  ============================
0       raw buffer 0        256 x 32        write on A, read on B
1       raw buffer 1        256 x 32        write on A, read on B
2       cancelled buffer 0  256 x 32        write on A, read on B
3       cancelled buffer 1  256 x 32        write on A, read on B
4       tap memory 0        64 x 64         write and read on A
5       tap memory 1        64 x 64         write and read on A
6       tap memory 2        64 x 64         write and read on A
======  ==================  ==============  ============================

Only the directions that the datapath uses are tested. Port A of a
two-port buffer is never read and port B never written in operation.

**Algorithm.** Each memory runs March C- twice, first with a checkerboard
background and then with a solid one. With ``D(a)`` the background word
at address ``a`` and ``~D(a)`` its complement, the six elements are given
in the table below, with the numbers that ``TEST_FAIL`` reports.

=======  ======================  =========
element  operations              addresses
=======  ======================  =========
0        ``w D``                 upward
1        ``r D``, ``w ~D``       upward
2        ``r ~D``, ``w D``       upward
3        ``r D``, ``w ~D``       downward
4        ``r ~D``, ``w D``       downward
5        ``r D``                 upward
=======  ======================  =========

The solid background is ``D(a) = 0``. The macros have a column
multiplexer of two, so address bit 0 selects one of two adjacent
columns and bit 1 is the lowest row bit. The checkerboard background is
therefore every bit of a word equal to ``a[0] xor a[1]``, which gives
each cell the opposite value of its four neighbors. Every bit of a word
carries the same value, so each port's BIST data is one net, and every
bit mask stays high.

Every operation takes one cycle. A read at address ``a`` is followed by
the write at ``a`` in the next cycle, so no cycle writes one port of a
two-port buffer and reads the other at the same address. The counter
runs over 256 addresses. The tap memories take part only at addresses
0 to 63 and stay idle above, so in the downward elements they start at
address 63.

After the solid background a last element writes zero to every tap
memory word, so every test that completes ends with the taps cleared.
The chip buffers are flushed as the test starts and again as it ends.
The test length is given in the table below.

===================================  ============  =========================
part                                 cycles        at 137.5 MHz
===================================  ============  =========================
two backgrounds, ``10 x 256`` each   5,120         37.24 us
tap clear                            64            0.47 us
entry and exit, idle cycles          8             0.06 us
whole test                           5,192         37.76 us
===================================  ============  =========================

A two-port buffer takes 5,120 operations. A tap memory takes 1,280
operations of the march and 64 clear writes, spread over the same
window.

**Faults detected.** March C- with these two backgrounds detects in
every array stuck-at faults, transition faults in both directions,
address decoder faults (no cell, no address, two cells at one address,
two addresses at one cell), and inversion, idempotent and state coupling
faults between cells of different words. Coupling between two bits of
one word is detected only for the value pairs that the backgrounds give
them, because the bits of a word always hold equal values. Data
retention, read disturb and faults of the untested port directions are
not covered.

**Compare.** The read data of a macro arrives 5.0 to 5.5 ns after the
clock at the slow corner, so it is compared one cycle later, on the
read register of each wrapper (the chip buffer's read register and the
tap memory's read data register). The expected value and a compare
enable are delayed by the controller to match. Each wrapper reduces its
compare to one mismatch flop, and the controller counts the mismatches.
A read of one memory that differs in one or more bits is one failing
read.

**Enable sequence.** The datasheet allows no read or write in the cycle
before and the cycle after ``BIST_EN`` changes, with ``MEN`` and
``BIST_MEN`` both low. ``BIST_EN`` of each port therefore comes from a
flop in the wrapper, beside the pins, and the controller leaves an idle
cycle on each side of every change. A datapath reset clears that flop
one edge after the reset acts, so the cycle before the change is idle
too. ``scan_mode`` forces ``BIST_EN`` and ``BIST_MEN`` low, as it does
the functional enables. Each ``BIST_CLK`` pin is on the net of its
functional clock pin. Each wrapper asserts the idle-cycle rule, and the
two-port wrapper also asserts that no cycle writes one port and reads
the other at one address.

**Access and resets.** A test starts only while the datapath is stopped,
not stopping and not clearing its taps. While it runs, START, TEST and
``TAP_DATA`` accesses are refused with SLVERR. A datapath reset ends the
test at once. Its results clear, and the reset's own tap clear and
flush follow. A control reset leaves the test running, and its results
stay readable after the reset. ``scan_mode`` during a test cuts the
memories off at once, and the result of that test means nothing. The
self-test flops are on the scan chains.

**Area.** The controller is one block of logic on the datapath reset,
placed away from the crowded channels. It keeps a fail flag for every
memory, the first failing read and a count of failing reads, but no bit
map. A test has at most 12,160 reads that can fail, so a 14-bit count
never overflows. Each port's BIST data is one net and its address comes
from the shared counter, so each driven SRAM input gets its hold delay
at the root of its net.

7 Floorplan
===========

The outline is a rectangle with its long side north, sized for 54%
utilization of cells and macros over the core. The synthesis of commit
a6d7d50 gives 816,025 um2 of cells and 536,534 um2 of macros, so the core
needs 2,504,739 um2. At an aspect of 1.6:1, snapped to the rows and
sites, the core is 2,001.6 um by 1,247.4 um and the die 2,021.9 um by
1,271.2 um (2,570,203 um2). The
cell count is 1.56 times the plan's 32,000, which the sign-off size
limit allows, so the outline is larger than the plan's 1,875 um by
1,172 um.

The RTL was first frozen at commit a6d7d50, and the outline that 54%
gave at that synthesis is fixed for the block, as the table below lists.
After the freeze an RTL change needs a reason from a report, a review or
a failing test. The second review (R18 and R22 of the design review) and
a unit-level probe of the tap service changed it, and the RTL is frozen
again at commit f118d72 (51,209 cells at synthesis, 54.8% of the same
core). Synthesis then warned that the despreader read past the end of
its three neighbor entries (SV-276), where simulation gives x and the
netlist any value; commit 2e27ba5 reads them through a case, and the RTL
is frozen for the third time there (51,220 cells and 8,741 flops at
synthesis by sign-off's count, 54.7% of the core). The frame hold of section 3.5 came later,
from a failing testbench run at five and seven lanes, and synthesizes to
the same six-lane netlist. The floorplan check holds the core to the frozen size and the
utilization at synthesis to 56% at most, above which the outline would
have to be derived again.

==================  ===================================
item                value
==================  ===================================
die                 2,021.895 um x 1,271.185 um
die area            2,570,202.6 um2
core                2,001.600 um x 1,247.400 um
core area           2,496,795.8 um2
core margin         10.08 um west, 11.34 um south
==================  ===================================

The SRAMs, the pins and the slice registers are placed by script, and
the rest by timing-driven placement. The layout of the release run lies
as the table below gives.

=====================  =========================================================
region                 contents
=====================  =========================================================
north band             sample port registers under the sample pins, symbol
                       FIFO under the symbol pins in the north-east
middle east            four 2P SRAMs in two columns 110 um apart, raw buffers
                       above with pins up, cancelled buffers 2 um below
                       with pins down
north west             despreader and regeneration chips
west                   AXI slave, register file and code generators
south centre           window spine between the lane bands
south                  tap memories 0 and 1 on the south edge with pins up and
                       lanes 0 to 3 above them, tap memory 2 above the spine
                       with pins down and lanes 4 and 5 below it
east of the lanes      lane reduction and LMS error
under the buffers      cancel unit, along the channel above tap memory 2
=====================  =========================================================

Each raw buffer stands 2 um above its cancelled buffer, the kit's NW.b1
spacing of 1.8 um rounded up. Abutted, the two arrays broke M2.b and
NW.b1 along their shared edge in the deck's report (run decap-01), which
sign-off does not count inside the SRAMs but a flat check of the chip
would. The 2 um come out of the channel above the raw buffers.

Each lane's operand, product and accumulator registers and the three
windows are placed as columns by the slice script, one flop on every
other row, with the multipliers and muxes placed around them. No
scripted register may lie more than two rows from its slot after routing
and repair.

The spine is ordered by the lanes that read each window flop. The
candidate table of the frame schedule gives each 16-bit stream of a
cancelled-window position to one lane, or to two lanes that stand side
by side in a pair or one above the other across the spine (lanes 1 and
4, lanes 5 and 2), through the lane order of section 3.1. In the raw
window, stream 3 feeds lanes of different pairs at some positions,
because every lane takes a share of it, and the regeneration window
feeds three to six lanes. Each flop's slot lies as near as the columns
allow to the mean x of its lanes (within 316 um), the flops of the north
lanes at the north end of each column, and the regeneration flops spread
over 400 um about their mean. The spine is as tall as its flops need at
28% of its area (269 um at six lanes), so that the lane bands keep 203 um
each. At 33% (228 um) the spine's horizontal edges overflowed where the
columns of the shared streams stand (run route-22). A spine ordered by window
position sent every column's nets to every lane, and overflowed the
global route across it (runs route-08 to route-10). With the equalizer
taps dealt in index order, stream 1 was read by lanes 1 and 2, 430 um
apart in the south row, and stream 2 by lanes 2, 3 and 4, and the spine
overflowed by 169 tracks at global route. The lane order of section 3.1
leaves 29 tracks there (run spine-01).

Pins are placed by script. The sample bus and then the symbol bus land
on the north edge, west to east, in the receive spine's order (antenna 0
before 1, early before late, I before Q, MSB first, handshakes last).
The control port, clocks and resets are on the west edge and the scan
ports on the south edge. Signals use Metal1 to Metal5, and TopMetal2 is
left to the chip.

8 Power and clock tree
======================

8.1 Power grid
--------------

The grid uses Metal1 rails, Metal5 straps along the rows and TopMetal1
straps across them. The TopMetal1 straps also form the block's supply
pins, and the chip feeds them from TopMetal2. Every rail reaches
TopMetal1 by a via stack at each crossing. Every SRAM gets a macro grid
of Metal5 straps across its Metal4 supply pins, joined to TopMetal1.
Static IR drop stays within 3% per rail with the supply fed at the
TopMetal1 pins.

The block draws 60.4 mA (72.5 mW on the workload at 1.2 V in run
route-07; 72.4 mW, 60.3 mA, in route-16) over a core
of 2,001.6 um by 1,247.4 um. The current limits are the DC current
densities of the technology LEF: 2 mA per um of width on Metal5, 15 mA
per um on TopMetal1 and 1.4 mA per TopVia1 cut. Each net has 26 or 27
TopMetal1 straps of 2.2 um at a pitch of 75.6 um, so a strap carries
about 2.3 mA against a limit of 33 mA.

The Metal5 straps join only TopMetal1, because a join to a rail would be
a via stack along the whole row, which closes that row to vertical
routes. They carry current only where neighboring TopMetal1 straps of
their net differ in voltage, for example under a feed from sparse bumps.
Each strap is sized to carry half the current of its band of the core,
which is the case of a band fed only at the two ends of the strap:

  I = 60.4 mA x 75.6 um / 1,247.4 um / 2 = 1.83 mA

This needs 0.92 um of Metal5, and the straps are 0.96 um wide (1.92 mA).
At each crossing with a TopMetal1 strap of its net, a strap takes two
TopVia1 cuts (2.8 mA).

Metal5 is the top signal layer, and its tracks run along the rows at
0.42 um, nine to a row of 3.78 um. The first global route of the grid
without Metal5 straps uses 28% of the Metal5 tracks (206,676 of 728,407
track-gcells), and the router keeps a further 15% back for detailed
routing. A signal wire (0.2 um) must keep 0.24 um from a strap wider
than 0.39 um, so a strap of width w closes every track whose center
lies within w/2 + 0.34 um of its own. A strap of up to 1.0 um centered
on a track closes three tracks, where a 2 um strap closes six. With one
strap per net every 75.6 um (20 rows, the TopMetal1 pitch), the straps
take 6 of every 180 Metal5 tracks, which is 3.3%.

Each strap is centered on the track 1.68 um above the lower rail of its
row. The Metal5 pads of the rail via stacks are 0.62 um high, so the
strap stays 0.89 um clear of the lower pad and 1.31 um clear of the
upper one. VDD and VSS straps go in pairs two rows (7.56 um) apart. A
pair spans 8.52 um and leaves 67.1 um free to the next pair, which is
more than the 59.6 um channel between tap memory 2 and the cancelled
buffers with the SRAM grids' halo of 1 um on both sides. The grid script
places one pair in the top rows of tap memory 2 and the next in the
bottom rows of the cancelled buffers, where the SRAM grids cut them, so
that no strap crosses the channel through which the buffers' buses run
west. In the present floorplan the first strap lies 35.70 um above the
core's lower edge.

The figures of the grid are given in the table below.

=================================  ===========================================
item                               value
=================================  ===========================================
supply current                     60.4 mA at 72.5 mW and 1.2 V
Metal1 rails                       0.44 um, every row
TopMetal1 straps                   2.2 um, 75.6 um pitch per net, supply pins
Metal5 straps                      0.96 um, 75.6 um pitch per net
VDD to VSS Metal5 strap            7.56 um, within a pair
Metal5 strap current, bound        1.83 mA against 1.92 mA
TopVia1 per Metal5 crossing        2 cuts (2.8 mA)
Metal5 tracks taken                3 of 9 in a strap row, 3.3% overall
joins of the rails                 via stack to TopMetal1 at every crossing
=================================  ===========================================

8.2 Clock trees
---------------

``clk`` enters on the west edge at y = 804 um and reaches 8,632 flops and
22 SRAM clock pins (release 1.6, run route-29). Its tree is built to the plan in the table below,
with a skew bound of 150 ps. No distance between tree cells is imposed:
a limit of 160 um strung up to 30 cells ahead of the clock gates and
made the insertion delay 3.27 ns in release 1.1 (run account-01).

==================  =============================================================  =======================
element             plan                                                           arrival, slow corner
==================  =============================================================  =======================
root                one large inverter at the pin
trunk               three large inverters east to the first branch near            about 0.5 ns
                    (1,170, 520) um, the middle of the sinks
clock gates         one gate for each gated register bank, 167 in all (section
                    8.4), each beside its bank and fed from the trunk
flop clusters       at most 8 sinks a leaf cell, the kit's fanout limit            2.2 to 2.5 ns
SRAM branch         the 22 SRAM clock pins, built early by the SRAM clock advance  about 1.0 ns before
                    below; ``CLK`` and ``BIST_CLK`` of each port on one leaf net    the flops
spare flops         on leaf nets of the tree, like the flops beside them
==================  =============================================================  =======================

The insertion delay of ``clk`` is at most 2.83 ns at the slow corner,
and the skew between any two flops at most 150 ps by the tree's own
figures; the tree of the release 1.6 layout has 150.6 ps by those
figures (run route-29), which does not meet that bound. The 64 spare flops stay on the tree, so that a metal-only
change can use one without routing a clock to it. They cost about
0.6 mW on the workload (run account-01).

``ctl_clk`` has its own small tree in the west. Its root gets delay cells
until its registers see the mean ``clk`` arrival of the 870 registers
that exchange data with them, within 40 ps, so that the crossings are
timed as section 5 gives and the two trees stay within sign-off's
0.150 ns at the crossing registers.

The SRAM clock advance is 1.0 ns at the slow corner. Its size follows
from the kit's Liberty views of the SRAMs, at the slews that the layout
gives their pins:

* Address and data need 0.85 to 1.20 ns of hold at the slow corner and
  0.34 to 0.41 ns at the fast corner, and allow setup of -0.74 to
  -0.94 ns. The wrapper registers drive them with no logic between, so
  without the advance every such pin needs delay cells (978 in release
  1.1). With the SRAM clock 1.0 ns early, the slowest of these pins keeps
  hold of 0.28 ns at the slow corner. The advance is built from tree
  cells and shrinks with them to about 0.42 ns at the fast corner, which
  still leaves 0.11 ns on the address and data pins there, above the
  0.1 ns hold margin with no delay cell.
* The enables (``MEN``, ``WEN``, ``REN``) need setup of 0.30 to 0.97 ns,
  the more the slower their data edge. Their paths come from the frame
  sequencer and the self-test controller through the wrappers' selects,
  and an advance of 1.0 ns leaves them 1.8 ns of setup slack at the slow
  corner. The self-test drives the ``BIST`` pins from its own flops
  and keeps 1.8 ns.
* Read data leave the SRAMs 5.15 to 5.4 ns after their clock at the slow
  corner. The advance moves that edge 1.0 ns earlier against the read
  registers, so the read paths keep 1.3 ns of setup slack instead of
  needing the whole period.

A larger advance would take setup slack from the enables and delay the
flops' own tree, since the SRAMs lie far east of the clock pin and their
branch cannot reach them much earlier than 1 ns. The figures above are
those of ``make sram-timing`` on run route-24, one corner a session on
that corner's extraction. In scan shift the SRAM enables are held off
and the clocks run at 20 MHz, and sign-off times the SRAM pins in that
mode as well.

8.3 Decoupling
--------------

Most of the charge of a cycle is drawn in the half cycle after the
rising ``clk`` edge, where the clock tree, the flops, the SRAM accesses
and the logic switch. The chip's grid and package feed the block through
their inductance and cannot follow that current within a cycle, so the
supply is taken to deliver the block's average current steadily. The
charge that the half cycle draws beyond it must come from the
capacitance between VDD and VSS inside the block, and the supply of the
cells droops by that charge over that capacitance. The figures of this
section are estimates at the typical corner (1.2 V, 25 C) on the
workload's activity, written by ``make decoupling`` from the layout of
run decap-01 and its sign-off power check.

**Charge at the edge.** At 72.4 mW the block draws 60.4 mA, which is
438.8 pC in each cycle of 7.27 ns. The sign-off power check splits the
power by group, and each group's charge is placed in the half cycle
after the rising edge by the following assumptions:

- The clock tree draws the charge of its nets at the rising edge where a
  buffer drives them and half of it where an inverter does, and half of
  its internal charge at each edge (71.5% at the rising edge).
- A flop draws half of its internal charge at each clock edge and its
  output charge at the rising one (52.8% at the rising edge).
- The SRAMs and the logic draw all of their charge in the half cycle. An
  SRAM read takes 3.1 ns at this corner, and the logic settles within
  the half cycle.

The charge of each group is given in the table below.

==============  ========  ===============  ========================
group           power     charge a cycle   in the half cycle after
                                           the rising edge
==============  ========  ===============  ========================
clock tree      11.1 mW   67.5 pC          48.3 pC
flops           31.4 mW   190.5 pC         100.6 pC
SRAMs           10.6 mW   63.9 pC          63.9 pC
logic           19.3 mW   116.9 pC         116.9 pC
whole block     72.4 mW   438.8 pC         329.6 pC
==============  ========  ===============  ========================

The average current brings 219.4 pC in the half cycle of 3.64 ns, so
110.2 pC must come from the block's own capacitance, and the quieter
second half cycle gives it back. A rule that held the charge of a whole
cycle to the 3% of the static limit (36 mV) would ask for 12.2 nF. The
whole core at the density of ``sg13g2_decap_8`` (2.79 fF/um2) would hold
7.0 nF, so that rule cannot be met and is not the one used.

**Decap cells.** ``sg13g2_decap_4`` is an NMOS of 0.42 um by 1.0 um with
its gate on VDD and a PMOS of 1.0 um by 1.0 um with its gate on VSS,
both with source, drain and bulk on the other rail. ``sg13g2_decap_8``
has twice that width. The oxide thickness of the kit's device models
(2.24 nm for the NMOS, 1.97 nm for the PMOS, relative permittivity 3.9)
gives 15.4 and 17.5 fF/um2, which is 24.0 fF for ``sg13g2_decap_4`` and
48.0 fF for ``sg13g2_decap_8``. An AC analysis of the cell netlists with
the same models gives less, because the channel charge lies below the
oxide and the gate depletes, as the table below lists. The typical
figures are used.

================  ========  ========  ===========  ========  ========
cell              width     oxide     slow         typical   fast
                            bound     1.08 V,      1.2 V,    1.32 V,
                                      125 C        25 C      -40 C
================  ========  ========  ===========  ========  ========
sg13g2_decap_4    1.92 um   24.0 fF   17.1 fF      17.9 fF   18.6 fF
sg13g2_decap_8    3.36 um   48.0 fF   33.8 fF      35.5 fF   36.9 fF
================  ========  ========  ===========  ========  ========

``sg13g2_decap_8`` is 7 sites wide. The fill step places the widest
cell that fits first, so the fill list holds the two decap cells and
the fill cells of one and two sites only, and every gap of four sites
or more gets a decap cell. The layout of run decap-01 holds 52,873
``sg13g2_decap_8`` and 7,879 ``sg13g2_decap_4`` (2.02 nF).

**Intrinsic decoupling.** The capacitance that the block has without
decap cells is counted as follows:

- Idle cells: the AC capacitance between the rails of every cell of the
  netlist by the kit's models, with each input tied to the rail of its
  level, taken as the mean of all inputs low and all inputs high (for
  example 2.3 fF for ``sg13g2_inv_1`` and 30.7 fF for
  ``sg13g2_sdfrbpq_1``). It holds the gates of conducting transistors
  and the junctions of held nodes. The workload's switching power over
  the wire and pin capacitance of the nets gives 0.20 transitions per
  net and cycle, so 80% of it is counted.
- Idle wires: half of the wire capacitance of the signal nets (678 pF),
  because a held net faces nets and substrate at both levels, also
  counted at 80%.
- SRAMs: their bit cells (1.49 fF each in the 2P SRAMs, 0.87 fF in the
  1P SRAMs) and the fill capacitors of their netlists, by the same
  models. Their periphery is left out.
- n-well: the wells cover 53.7% of the rows (1.04 mm2). The n-well to
  substrate junction of the kit's models gives 39 aF/um2 at 1.2 V,
  area only, without the sidewalls.
- Grid: the rails lie over wells or substrate of their own net, and the
  straps of the two nets are far apart, so only the TopMetal1 straps
  over the Metal5 straps of the other net count (7,267 um2 at
  42.5 aF/um2, SG13G2 Process Specification, section 2.17).

The decoupling of the block is given in the table below.

==========================  ==========
item                        capacitance
==========================  ==========
idle cells                  506 pF
idle wires                  270 pF
SRAMs                       146 pF
n-well junction             40 pF
grid                        0.3 pF
intrinsic total             963 pF
decap cells                 2,017 pF
total                       2,980 pF
==========================  ==========

**Droop.** Without decap cells the 110.2 pC at each edge would drop the
supply of the cells by 114 mV (9.5%), nearly all of the 10% between the
nominal supply and the slow corner at which the block is signed off.
With the decap cells it drops by 37 mV (3.1%). This is the figure that
the integration notes give the chip. It scales with the activity of the
workload, and it does not cover a resonance of the package with the
chip's capacitance, which is the chip's to check.

The release 1.1 layout (run route-18) gives the figures of the table
below by the same steps. The self-test and the spare cells draw 0.4 mA
more and take room from the fill, so the droop rises by 1 mV.

===================================  ===========  ===========
figure                               decap-01     route-18
===================================  ===========  ===========
supply current                       60.4 mA      62.7 mA
charge from the block's capacitance  110.2 pC     112.1 pC
intrinsic decoupling                 963 pF       991 pF
decap cells                          60,752,      58,481,
                                     2,017 pF     1,941 pF
total decoupling                     2,980 pF     2,932 pF
droop without decap cells            114 mV       113 mV
droop                                37 mV        38 mV
===================================  ===========  ===========

8.4 Clock gating
----------------

Release 1.4 stops clocking registers that do not load. A register bank
is a set of registers with one load condition. Each bank whose gate pays
for itself on the workload has a clock gate of its own, and the block
holds 167 gates, 105 more than release 1.3. The account of the enables
(run account-02) gives every bank of release 1.3 its duty on the
workload and the estimated saving of a gate, and its sum, 16.28 mW, is
the aim of the release.

Every gate is an instance of ``clock_gate``, the kit's latch-based
``sg13g2_slgcp_1``. Its enable is the bank's load condition OR the
synchronized reset of its domain, so that a reset of one domain alone
clears the bank, and its test enable is ``scan_en``. The load condition
is taken from every reader of the bank's value in the RTL: the function,
the tap-window service reads and the memory self-test's compare after
its own reads. The workload gives only the duty. A gated bank loads on
every edge that reaches it, so the recirculating multiplexer of a load
enable is gone, and its outputs hold between loads, so the logic that
they feed holds too. Synthesis infers no gate.

The gates by unit are given in the table below. A gate that existed in
release 1.3 is counted as well.

=====================  =====  ============================================================
unit                   gates  banks
=====================  =====  ============================================================
lanes 0 to 5              30  each lane: the coarse gate of its stages (open while any
                              stage holds an operation), tap hold, accumulators of chip a
                              and of chip b, update word
despreader                45  entries (32), transform, hold and block of each stream,
                              block mask, slot, symbol, queue, entry blocks, entry
                              decisions, regeneration issue and chip
top-level registers       19  tap clear, run control, positions, pending and active
                              commit sets, frame counter and flags, queue entries and
                              pointers, regeneration and cancel stages, regenerated
                              samples (one gate for each half), cancel sequence
symbol FIFO               17  entries (16), pointers
chip buffers              16  each buffer: write pointer, read pointer, fill level, read
                              register
AXI registers              8  write capture, read capture, execution, read data, commit
                              and event state, status copy, registers, tap data
frame sequencer            7  collect stages (6), frame flags
LMS error                  6  error, squared sample, running sum, leaving sum, power,
                              shift
lane reduction             4  tree, accumulators, final sum, result
sample port                4  skid head, skid tail, older and newer pair
tap memory wrappers        3  read register of each
tap service                2  sequence, port
cancel unit                2  cancelled beat, one gate for each chip buffer
code generators            2  generator state of each
sample windows             1  window shift
memory self-test           1  controller
=====================  =====  ============================================================

Banks that load on nearly every edge of a frame keep no gate of their
own: the frame sequencer's lane stages, the lane operands and products
behind the lane's coarse gate, and the valid flags read on every edge.
The 22 flops of the reset synchronizers see every edge, so that a reset
is released, and the spare flops of section 10 stay on the tree.

A bank that feeds two places on either side of a channel is split by
side, each part with its own gate and the same load condition: the
cancel unit's beat and the regenerated samples, whose halves feed the
two cancelled buffers, and each chip buffer's pointers, whose write and
read sides stand at the two ports of its SRAM. One gate for such a bank
drew its flops and its tree across the channel under cancelled buffer 1,
and global routing overflowed there (run route-25).

Each gate is placed beside its bank. The placer pulls a gate towards the
logic of its enable, so after global placement the flow moves each gate
to the centroid of the flops that it clocks, and detailed placement
legalizes it there. ``make check-gates`` fails on any gate that stands
more than 50 um outside the bounding box of its flops. The tree runs from the trunk to the clock pin of each
gate and from each gate's output to its leaves, at most 8 sinks a leaf.
A gate's clock therefore arrives before its flops' by the delay from the
gate to the leaves, and its enable has that much less time than a path
between flops. Enable paths are timed as setup to the gate's latch and
reported as a class at the slow corner (``make check-gates``, from the
sign-off run's tables).

9 Scan
======

Full scan uses eight chains, seven on ``clk`` and one on ``ctl_clk``.
Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. No chain ends on the first
stage of a synchronizer, and the synchronizers stay out of the chains, as
do the spare flops of section 10. Every clock gate passes each edge in
shift, because its test enable is ``scan_en``; the project's scan check
fails on a gate whose test enable is tied or reaches ``scan_en`` through
an odd number of inverters.

10 Spare cells
==============

The block carries groups of spare cells, so that a fault found after
tape-out can be mended by a change of the metal layers alone. Each group
holds the cells listed in the table below, in two rows that take 20.64
um by 7.56 um.

==================  =====  ========
cell                count  um2
==================  =====  ========
``sg13g2_inv_1``    2      10.89
``sg13g2_nand2_1``  2      14.52
``sg13g2_nor2_1``   2      14.52
``sg13g2_mux2_1``   1      18.14
``sg13g2_buf_2``    1      9.07
``sg13g2_dfrbp_1``  1      52.62
``sg13g2_tielo``    2      14.52
group               11     134.27
==================  =====  ========

Every input is tied low, eight to each tie cell, which is the kit's
fanout limit, and every output is open. The flop is held in reset by its
tied ``RESET_B``. Its clock pin is on the clock of the unit that the
group serves, so the clock tree balances it like any other register and
an ECO finds it already clocked. A cell is named ``spare_NN_KIND`` for
group ``NN`` (``spare_07_nand2_0``), with the kinds ``inv_0``,
``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``mux2``,
``buf``, ``flop``, ``tie_0`` and ``tie_1``, and the tie nets are
``spare_NN_tie_0_net`` and ``spare_NN_tie_1_net``.

10.1 Number of groups
---------------------

A spare must reach the cells of its fix with short wires. The weakest
spare output, a rising ``sg13g2_nor2_1``, reaches the 0.64 ns transition
limit of section 11 at 49 fF at the slow corner, for an input edge of
0.174 ns. Three loads of 3 to 5 fF leave about 37 fF for the wire, which
is about 190 um of routed signal wire at 0.191 fF/um (the slow corner's
layer RC of the flow). The reach of a group is set at 150 um of Manhattan
distance, which leaves a fifth of that wire for detours.

The 8,741 flops of the block stand on 1,960,262 um2 of core outside the
SRAMs, 4.46 to every 1,000 um2. The points within 150 um of Manhattan
distance of a group cover 45,000 um2 (twice 150 um by 150 um), which
hold 200 flops at that density. A unit
therefore gets one group for every 200 of its flops, and at least one.
The flops of an SRAM wrapper line the pin edge instead of lying in a
cluster, so a wrapper gets at least one group for every 300 um of the
width of its SRAM, which is three for each of the seven.

The units are those that a fix is likely to touch: the control port with
its register file (``u_axi_regs``) and the commit crossing and parameter
sets of the top level, the sequencing of the frame, the despreader's
decisions and queues, the tap accesses, and the SRAM wrappers, through
which the memory self-test of section 6.1 reaches every array. The lanes
and the lane reduction hold the tap update and the rounding besides their
arithmetic, and get groups by the same rule. The sample windows are left
out. Their 1,854 flops are
shift registers in the slice columns of the spine, whose enables and
selects come from the frame sequencer, and the spine leaves no room for a
group between its columns. The units, their flops at the first global
placement and their groups are given in the table below (run route-17).

================================  ========  ====================
unit                              flops     groups
================================  ========  ====================
control port and commit crossing  1,421     8 (2 on ``ctl_clk``)
frame sequencer                   367       2
despreader                        1,725     9
tap service                       220       2
LMS error                         114       1
lane reduction                    264       2
symbol FIFO                       397       2
sample port                       260       2
code generators                   104       1
cancel unit                       65        1
lanes 0 to 5                      258 each  2 each, 12
chip buffer wrappers              63 each   3 each, 12
tap memory wrappers               66 each   3 each, 9
memory self-test controller       118       1
all                               7,053     64
================================  ========  ====================

10.2 Placement
--------------

The groups are made after the first global placement, where each unit's
flops have their places. The flops of a unit are split into as many
clusters of nearly equal size as the unit has groups, by halving the
longer side of their box each time, and each group goes to the nearest
free spot to the median position of its cluster. A spot lies on the
rows, on a grid of ten sites by one row, and clears the keep-outs that
the table below lists.

=============================  ==============================================
keep-out                       extent
=============================  ==============================================
SRAM pin edge                  25 um strip, where the hold delay cells and
                               read registers stand (in the release layout
                               nine in ten of the delay cells in front of the
                               tap memories and raw buffers lie within 23 um)
other SRAM edges               10 um
slice columns                  2.4 um around each column of a register
blockages                      every blockage of the floorplan, the hard
                               keep-outs and the soft channel mouths alike
buffer channels                the channel between the buffer columns and the
                               band between the cancelled buffers and tap
                               memory 2, which carry the nets between the
                               north and the south halves
other groups                   10 um
=============================  ==============================================

Every spare cell is FIRM, so no later stage moves it, and every cell of a
group except the flop is dont_touch, so no repair removes or resizes it.
The flop stays free of dont_touch, because the clock tree builder stops
on a dont_touch sink (ODB-0370). The groups of run route-17 lie at most
239 um from the medians of their clusters, and 5,270 of the 7,053 flops
of the units (75%) lie within 150 um of a group of their own unit. The
rest lie scattered away from their units, and reaching them would take
more groups than the area budget holds.

10.3 Area
---------

The 64 groups take 8,593 um2, 1.0% of the 838,080 um2 of cells at
synthesis and 0.34% of the core. The floorplan check counts them into the
utilization at synthesis. The memory self-test added 8,722 um2 of cells
(176 flops) to the synthesis of release 1.0, so self-test and spares
take 17,315 um2 of the 32,313 um2 that the limit of 56% left, and the
utilization at synthesis was 55.40% in release 1.1 (run route-17). The
clock gating of release 1.4 removed the load multiplexers of the gated
banks. The synthesis of release 1.6 holds 810,346 um2 of cells, so the
utilization at synthesis is 54.29% with the spare cells (run route-29).

11 Budgets
==========

The main budgets are given in the table below.

==========================  =============================================
item                        value
==========================  =============================================
cells at synthesis          47,781 (plan about 32,000, limit 96,000;
                            51,352 for the RTL of release 1.3)
flops                       8,926 at synthesis; 8,551 of the 8,990 of the
                            layout behind the 167 clock gates (section 8.4)
core at 54%                 2,001.6 um x 1,247.4 um
clock period                7.27 ns compute, 14.54 ns control, 50 ns shift
uncertainty                 220 ps setup, 50 ps hold, 5% OCV
frame                       54 cycles at six lanes, against 71.6
update loop                 14 cycles at most (10 measured, route-18)
symbol latency              ``168 + k`` cycles at six lanes and ``174 + k``
                            at seven from beat ``n + 40`` for code ``k`` of a
                            block ending at chip ``n``, sink ready
                            (interface description, section 1.1)
IR drop                     3% per rail (0.10% measured, route-18)
utilization at synthesis    56% at most (54.22% with the spare cells)
spare cells                 64 groups, 8,593 um2 (section 10)
data transition             0.64 ns at most (SDC, every corner)
clock transition            0.33 ns at most (SDC, every corner)
==========================  =============================================

The transition limits come from the period and the cell tables. The
slow-corner tables of the kit's cells are characterized at input edges of
0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns. A data edge is held
to the last of these points below a tenth of the ``clk`` period
(0.727 ns), 0.64 ns, so that no delay is read from the wide step between
0.64 and 1.26 ns, where two timers interpolate differently, and an edge
costs the path at most a tenth of the period. Clock edges are held to the
last point below a twentieth of the period (0.364 ns), 0.33 ns, which
also keeps the slow corner in step with sign-off's 150 ps limit on clock
pins at the typical corner. Before the limits, the routed layout of
commit 104119e had data edges of up to 1.74 ns at the slow corner on its
worst path (a ``sg13g2_buf_1`` driving 236 fF), which sign-off read
0.92 ns short of the period.
