=====================================================
Run rtl-01: sign-off's rtl check and its time budget
=====================================================

1 What was run
==============

A clean clone of 4ce1560, whose layout is that of release 1.2 (the final
DEF, the final netlist and the synthesized netlist had the SHA-256 of
``runs/release-1.2.rst``), ran ``make signoff`` with sign-off 1.6d. Its
rtl check failed with the counts of runs route-19, route-23 and route-24
(``runs/route-24.rst``, section 4)::

  OPEN  rtl          4 of 6 items passed, 1176 s
          fail registers: 757 of 4272 registers' next states differ from the RTL: ...
          fail macros: 18 of 2066 macro inputs differ from the RTL: ...

The check's folder showed the order of its steps by the dates of its
files: the RTL as written was read in 8 seconds (the same read, repeated
alone with the check's own script, took 7.9 s and wrote a 93 MB
netlist), the proof on it then ran for about twelve minutes without a
result, and only then did the check read the RTL a second time in its
optimised form (``read_slang-optimised``), whose register names do not
pair with the netlist's. The earlier reading of the failure, which blamed
the names of that second read, described what the check compared but not
why it came to read the RTL twice.

Sign-off multiplies every tool's time-out by the configuration's
``patience``. The same check on the same clone, with ``patience = 3`` in
a copy of the configuration and its own output folder, ran beside ``make
handoff`` and ``make check-views``::

  PASS  rtl          7 of 7 items passed, 990 s
          pass registers: 8785 of 9013 registers' next states proved equal to the RTL
          pass clocks: 9001 of 9001 registers' clocks and edges proved equal to the RTL
          pass resets: 9001 of 9001 registers' resets and sets proved equal to the RTL
          pass macros: 2066 of 2066 macro inputs proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
          note: not a full proof: 228 of 29148 compare points rest on 20000 random cycles
                (u_despreader.spread_i_q[2], u_despreader.spread_i_q[3], ... and 225 more)
          note: nothing fails under the pending row eqic:rtl:registers in signoff 1.6d: remove the row if its fault is mended
          note: nothing fails under the pending row eqic:rtl:macros in signoff 1.6d: remove the row if its fault is mended

This time it read only the RTL as written, and its proof ended.

2 Finding and change
====================

The rtl check failed on the large layouts of release 1.2 because its
proof on the RTL as written did not end within the default time budget
while the whole sign-off ran, not because of the layouts or the RTL. The
reading rests on the order of the check's steps and on the passing run;
the check printed no time-out. The same RTL passed on the layout of
trial a2 (run repair-01), where the proof ended in time.

``signoff/eqic.toml`` now sets ``patience = 3``. This changes no bar
and no check, only how long each tool may run. The two ``tool:`` rows of
the rtl check are taken off ``signoff/pending``, since nothing fails
under them. The release run of ``runs/release-1.2.rst`` gives the whole
sign-off with the new setting.

Not run: the failures of the rtl check in runs route-15 and in the clean
rebuild of e47c347 (``runs/release-1.1.rst``) were not run again with
the new setting.
