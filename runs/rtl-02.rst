=============================================================
Runs rtl-02 and rtl-03: the rtl check of release 1.3
=============================================================

1 What was run
==============

A clean clone of 006990f ran ``make signoff`` (run release-1.3a, see
``runs/release-1.3.rst``). Its rtl check, with ``patience = 3`` as for
release 1.2, failed with the counts that release 1.2 showed before its
time budget was raised (``runs/rtl-01.rst``)::

  FAIL  rtl          4 of 6 items passed, 2227 s
          fail registers: 758 of 4272 registers' next states differ from the RTL: ...
          fail macros: 18 of 2066 macro inputs differ from the RTL: ...
          note: 4639 registers of the RTL have no partner: ...

The check was then run alone on the same build, each time with
``--only rtl`` and a folder of its own:

=======  ========  ================================  ============================================
run      patience  result                            order of the check's steps, by file dates
=======  ========  ================================  ============================================
rtl-02   3         FAIL, 4 of 6 items, 1,477 s       RTL as written read in under a minute; proof
                                                     on it from 07:13 to 07:27 without a result;
                                                     optimised read at 07:27, whose register
                                                     names do not pair; its proof at 07:35
rtl-03   6         PASS, 7 of 7 items, 1,764 s       RTL as written read; its proof ended; no
                                                     optimised read
=======  ========  ================================  ============================================

Run rtl-03 gave::

  PASS  rtl          7 of 7 items passed, 1764 s
          note: compared only with scan_en = 0
          note: not a full proof: 224 of 29154 compare points rest on 20000 random cycles
                (u_despreader.spread_i_q[2], u_despreader.spread_i_q[3], ... and 221 more)

2 Finding and change
====================

As for release 1.2, the rtl check fails when its proof on the RTL as
written does not end within its time budget, and then falls back to an
optimised read. The proof of the patched copy on this machine ran longer
than three times the default (about 14 minutes without a result in
rtl-02, where release 1.2's whole check took 990 to 1,355 s on the
machine of run release-1.2b). At ``patience = 6`` the check passed
alone (rtl-03, proof from 07:37 to 07:54) and in the whole sign-off run
with ``--record`` on the same build (7 of 7 items, 2,313 s), where the
proof ran from 08:09 to 08:34, about 24 of the 28 minutes that the
failure at three (14 minutes) implies for six. ``signoff/eqic-eco.toml``
therefore sets ``patience = 10``, so that the proof keeps a margin when
the machine runs other jobs. This changes no bar and no check, only how
long each tool may run; release 1.2's configuration keeps ``patience =
3``.

Not run: release 1.2's rtl check was not run again on this machine, so
whether the longer proof comes from the machine or from the patched
copy is not known.
