==========================================================
Release 1.0: sign-off, release run and hand-off views
==========================================================

1 What was run
==============

The release commit is 6f6158b. A clean clone of it,
placed beside the project's own checkout so that sign-off compared the
locked limits, ran with its build folder outside the clone:

- ``make signoff``: every stage from synthesis to the GDS of the ECO at
  8 threads, the whole sign-off run, the project's own checks with their
  bad inputs, and the equivalence of the synthesized netlist;
- ``signoff run signoff/eqic.toml --release``, into a folder of its own,
  once the ECO's GDS was written;
- ``make handoff``, then ``make check-views`` and ``make check-views-bad``.

The final DEF is the same file as that of run route-16, so every figure
of route-16 holds for the release.

2 Sign-off
==========

``make signoff`` (exit 0)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 1893 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that followed each passed (scan shift through eight
chains, reset X, update loop of 10 cycles at six lanes, clock skew at
both corners, 2,946 slice slots with none beyond 2 rows, no reset-domain
crossing) and each failed on its bad input, and the equivalence of the
synthesized netlist with golden_x free was EQUIVALENT. ``make signoff``
took 39 minutes and the release run 31, side by side.

``signoff run signoff/eqic.toml --release`` (exit 0)::

  SIGNOFF PASS eqic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures, as ``runs/signoff.csv`` records them: setup slack
+0.150 ns (func, slow), hold slack +0.108 ns (fast), shift setup
+6.438 ns, power 72.4 mW, IR drop 0.08% (1.00 mV), cell area
1,128,462 um2 (66.7% of the core with the SRAMs), wire length
4,010,351 um, 51,220 cells at synthesis, coverage 98.3% of lines and
97.3% of branches, 28 of 30 and 19 of 20 mutants caught. The routed
layout before the ECO read +0.149 ns setup and +0.069 ns hold at
sign-off, electrical clean (``--only slack,electrical`` on the base
variant of route-16).

3 Hand-off views
================

``make handoff`` wrote the GDS, the LEF abstract, the netlist with
scan, one SPEF and one Liberty view for each corner (each from its own
extraction or session), the SDC by mode and the pin file into
``build/flow/handoff/``. ``make check-views`` read them back:

- abstract: outline 2,021.895 by 1,271.185 um, all 220 signal pins on
  their layer and place, both supply pins, obstructions on every layer
  in use (Metal1 to Metal5, TopMetal1), nothing above: passed;
- flat timing in the check's own sessions equalled sign-off's slack at
  all 51,913 endpoints of each corner (worst difference 0.0 ps);
- each corner's 414 port figures of the Liberty view against flat
  timing, tolerance 10 ps: 9 over at the slow corner and 1 at the fast
  one, all hold at sample port inputs, all pessimistic (the view asks
  more hold than the layout needs). The worst is ``s_samp_valid`` hold,
  +35.7 ps slow and +15.8 ps fast; the other eight are
  ``s_samp_data`` bits at +10.0 to +11.6 ps. Every difference lies in
  the view, none in the extraction (the flat timing with the hand-off
  SPEF gives the same figure as sign-off's).

These ten figures are not fixed and stand as open: a chip that times the
views keeps at most 36 ps more hold margin than it needs on these
inputs. ``make check-views-bad`` caught its three broken inputs (an
abstract with a pin on the wrong layer and a layer left open, a slow
view with one setup 50 ps late, a sign-off table with one slack 5 ps
off).

4 Release files
===============

The checksums below were taken afterwards from the build folder of the
same clean clone of 6f6158b, so that a rebuild can be compared with the
release file by file (``make sums`` writes them for a new build). The GDS
holds the time of its writing in its library and structure headers, so
its digest is that of ``flow/gds_digest.py``, which sets those dates to
zero first. The base layout's DEF is given too, since the ECO starts
from it.

==================================  ================================================================
file                                SHA-256
==================================  ================================================================
``synth/eqic.v``                    ``66ffa1f9d3ce90dccc5f8c17d89231064c10cccf5286db66df49db59e0c7dcb2``
``eco/6_final.v``                   ``0e053699b3656bdb30f4fb4e6b1e37137fc88e15f91d95e99b1ed25c4c950e62``
``eco/6_final.def``                 ``06bf07c0dda46906ebefed8a4e003fa440b5aca4d060e3d2eed0e9a10a14325f``
``base/6_final.def``                ``5f8d0aacb13862cb43bf1eb1ee27ad773d6a4bffe7694f36578a76e8c5f84bfd``
``eco/6_final.gds``, dates zeroed   ``b32d1aebc22f48c679a9f59bd12885631aae961ad3407b5da1549a83c34d3b4c``
==================================  ================================================================

The digest script was checked on two copies of the release GDS: one with
every date changed gave the same digest, and one with a single
coordinate byte changed gave another.

5 Open at the release
=====================

- Global routing ends 52 tracks over its adjusted capacity
  (``runs/route-09.rst``).
- Ten port figures of the Liberty views are 10 to 36 ps pessimistic on
  hold (section 3).
- The project's equivalence job proves the synthesized netlist, not the
  placed one (``tools/README.rst``).
- Three mutants survive (verification document, section 3).
- The SRAMs are not tested through the block (integration notes,
  section 6).
- A clean rebuild of e47c347 failed sign-off's rtl check with 4,604
  registers unpaired, with no cause found (``runs/route-15.rst``).
