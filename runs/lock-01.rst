=============================================================
Run lock-01: releases 1.2 and 1.3 against the moved lock
=============================================================

1 What was run
==============

The locked limits now hold the testbench of release 1.3, the release 1.1
files with the 1.3 testbench patch applied. Releases 1.2 and 1.3 carry
the release 1.1 files in ``tb/``, release 1.3 its patch in ``eco/``.
Each release commit was cloned afresh and judged by the sign-off
command with ``--only lock,design,bench``, each run in a folder of its
own:

============  ===============  =========================================  =============
commit        configuration    how the sources were prepared              release
============  ===============  =========================================  =============
1b14e71       ``eqic``         as committed                               1.2
00e35f8       ``eqic``         as committed                               1.3
00e35f8       ``eqic-eco``     ``make eco-src`` (the patched copy)        1.3
============  ===============  =========================================  =============

2 Result
========

Every run failed its lock check alone, with the same line::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 2 of 9 locked files are missing or changed: tb/eqic_tb.sv, tb/sample_source.sv

(``1 of 2 items`` for ``eqic-eco``). The design check passed 14 of 14
items and the bench 16 of 16 runs in all three, and the bench figure was
``bench_pair_cycles=54``. A sign-off of release 1.2 or 1.3 from its own
commit now fails its lock check and nothing else among these checks, as
the README says. The rest of sign-off was not run on these commits.
