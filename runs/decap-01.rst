==========================================================
Run decap-01: decap cells in the fill
==========================================================

1 Cause
=======

The release layout holds fill cells only. The flow settings kept decap
cells out with the note that they break rule M1.b (Metal1 space or notch,
0.18 um) of the kit's deck, but no run of this block had shown it. The
block needs decoupling between VDD and VSS for the charge that it draws
after each ``clk`` edge (specification, section 8.3). These runs place
the kit's decap cells after routing as the flow's fill step does, and
before the final route of the ECO, and hold both to sign-off's DRC.

2 Runs
======

Every run started from the release databases of the base flow (run
route-16, copied to a build folder of its own) with the working tree of
commit eb9c559 and ``NUM_CORES=4``. decap-01-stock named its fill list
on the make command line. decap-01-base and decap-01 ran with the fill
list of commit 47b7235 in the working tree and the ECO script of
eb9c559, which differs from the committed one by a comment only. The
fill lists and the decap cells placed are given in the table below.

==================  ===============================  =========================  ==========
run                 fill                             decap cells                decap
                                                     (decap_8 / decap_4)        capacitance
==================  ===============================  =========================  ==========
route-16            ``fill_8 fill_4 fill_2 fill_1``  none                       none
                    after routing
decap-01-stock      ``decap_8 decap_4 fill_8``       1,663 / 7,383              191 pF
                    ``fill_4 fill_2 fill_1``
                    after routing (fill step of
                    the base flow)
decap-01-base       ``decap_8 decap_4 fill_2``       53,736 / 8,120             2,052 pF
                    ``fill_1`` after routing
decap-01            ``decap_8 decap_4 fill_2``       52,873 / 7,879             2,017 pF
                    ``fill_1`` in the ECO, before
                    its final route
==================  ===============================  =========================  ==========

decap-01-stock ran the flow's own fill step (``5_3_fillcell``) on the
routed database with the decap cells ahead of the fill cells, then the
final report and the GDS (``do-finish do-gds``). Its fill step placed
76,107 cells, 46,122 of them ``sg13g2_fill_8``, as many as without decap
cells, because ``sg13g2_decap_8`` is 7 sites wide (3.36 um) and the
filler takes the widest cell that fits. decap-01-base repeated that with the fill cells of four and eight sites
left out, so that every gap of four sites or more gets a decap cell.
decap-01 ran the ECO stage (``tools/eco.tcl``) from the release base
database with that list, then the final report and the GDS as ``make
eco`` does. The ECO removes every fill and decap cell before its
repairs and fills again before its final route. The capacitance is
35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``
(specification, section 8.3).

3 DRC
=====

Sign-off's DRC passed on every layout, as the lines below give::

  decap-01-stock   PASS  drc          3 of 3 items passed, 1048 s
  decap-01-base    PASS  drc          3 of 3 items passed, 2381 s
  decap-01         PASS  drc          3 of 3 items passed, 2501 s

The deck found no M1.b marker, and no marker outside the SRAMs. Its
reports hold 2,069 M2.b markers and 8 NW.b1 markers, all on the seam
where each cancelled buffer abuts its raw buffer (y = 1,011.77 um),
inside the SRAMs, which sign-off does not count. The reports of the
release run hold the same markers at the same places, so they come from
the SRAM abutment and not from the fill.

Signal wires use no Metal1 in this layout (0 um in sign-off's figures),
so the router's Metal1 next to a decap cell can only be a via pad at a
pin of its neighbor. Apart from the rails, the Metal1 of the decap cells
keeps 0.13 um or more from the cell edge, and the deck found no pad
within 0.18 um of it. The failing case of the old note was therefore
not reproduced, and no cause could be read from markers. Sign-off's
routing check (the router's checker on the technology LEF's rules) also
passed on decap-01-stock, with 0 violations.

4 Sign-off of decap-01
======================

The ECO with decap cells was held to the layout, deck and timing checks
of sign-off (``--only layout,decks,timing``, ``-j 4``). All 17 of them
passed, among them::

  PASS  slack        39 of 39 items passed, 761 s
  PASS  electrical   19 of 19 items passed, 759 s
  PASS  lvs          11 of 11 items passed, 1335 s
  PASS  drc          3 of 3 items passed, 2501 s
  PASS  routing      6 of 6 items passed, 4345 s
  PASS  power        4 of 4 items passed, 4434 s
  PASS  ir           2 of 2 items passed, 4659 s
  figures: cell_area_um2=1.1285e+06 wire_length_um=4.0104e+06 power_mw=72.425
           setup_slack_ns=0.15021 hold_slack_ns=0.10768

Sign-off's routing check also passed on decap-01-base (0 violations).
The figures of decap-01 against the release layout are given in the
table below.

===========================  =================  =================
figure                       route-16           decap-01
===========================  =================  =================
setup slack, func, slow      +0.150 ns          +0.150 ns
hold slack, fast             +0.108 ns          +0.108 ns
shift setup, slow            +6.438 ns          +6.438 ns
ECO's own final setup, hold  +0.073, +0.109 ns  +0.073, +0.110 ns
router markers after ECO     0                  0
wire length                  4,010,351 um       4,010,351 um
power, workload              72.38 mW           72.42 mW
leakage                      0.016 mW           0.060 mW
IR drop                      0.08% (1.00 mV)    0.10% (1.14 mV)
DRC markers counted          0                  0
decap cells                  0                  60,752
decap capacitance            0                  2.02 nF
===========================  =================  =================

The decap cells left the wiring and the timing as they were. Their
leakage of 0.045 mW raised the static drop by 0.14 mV. The final
netlist holds no fill or decap cell and is the same file as that of the
release.

5 Result
========

The fill list of the flow settings now places decap cells in every gap
of four sites or more, both in the base flow's fill step and in the
ECO's (commit 47b7235, whose list is the one that ran). The layout of
decap-01 holds 2.02 nF of decap cells and, with the intrinsic
decoupling, 2.98 nF between the rails, which holds the droop after a
``clk`` edge to about 37 mV against 114 mV without them (specification,
section 8.3).

Not checked: the kit's extra rules and density rules, which sign-off
leaves out at a release of a block of this size, and the rest of
sign-off (bench, mutants, coverage, the logic checks and the record),
which read the netlist that the fill does not change. ``make signoff`` was not run on this
change, and the runs started from the release databases rather than a
rebuild from a clean checkout.
