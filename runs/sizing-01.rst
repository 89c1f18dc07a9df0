==========================================================
Run sizing-01: lane count at the first synthesis
==========================================================

1 Cause
=======

The lane count ``LANES`` is chosen at the first synthesis, from 5 to 7,
to come nearest the plan's 32,000 cells while a frame fits the chip-pair
budget. The RTL of commit a6d7d50 was synthesized at the slow corner and
7.27 ns for each legal count, with ``EQIC_LANES`` set for the trials and
the RTL's default of six for the flow. Cells are counted as the sign-off
size check counts them (logic cells leave out buffers and ties).

2 Results
=========

The counts and the frame lengths are given in the table below. The
frame lengths are the bench figure ``pair_cycles`` of the workload run at
six lanes and the core unit runs at five and seven.

=====  ======  ===========  =====  ============  ======  ================
lanes  cells   logic cells  flops  cell area     SRAMs   cycles per pair
=====  ======  ===========  =====  ============  ======  ================
5      45,384  43,612       8,403  758,962 um2   7       63.85
6      50,003  48,339       8,647  816,025 um2   7       54.00
7      54,900  52,665       9,077  879,267 um2   8       45.89
=====  ======  ===========  =====  ============  ======  ================

3 Decision
==========

Five lanes come nearest the plan's cell count, but a frame then takes
64 cycles, which misses the locked goal of 54 cycles per chip pair. Six
lanes are the smallest count that meets it, so ``LANES`` stays at 6.
Every count is above the plan: the despreader (about 5,900 cells) and
the lanes (about 3,650 cells each) are larger than the plan assumed,
and the sign-off size limit of 96,000 logic cells holds in each case.
