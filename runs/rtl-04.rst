=============================================================
Run rtl-04: the rtl check on the first gated unit
=============================================================

1 What was run
==============

The first unit gated for release 1.4 was the chip buffer
(``rtl/chip_buffer.sv``, four instances): its pointers and flags behind
``u_gate_pointer`` (enable ``flush || push_taken || pop_taken || !rst_n``)
and its read register behind ``u_gate_read`` (enable ``read_good_q ||
test_read_q || !rst_n``, with the new flop ``test_read_q`` that marks a
read of the memory self-test). Every unit that was to get gates took a
``scan_en`` input at the same time, unread but for the chip buffer. The
RTL is that of the commit that carries this record.

The synthesized netlist held 51,391 cells, 8,923 flops and 70 clock gates
(62 in the synthesis of commit 57bed0c). ``make eco`` at 8 threads
built the layout in 4 minutes 39 seconds from the stages that the
netlist change left valid, and its ECO ended with setup +0.334 ns at the
slow corner and hold +0.111 ns at the fast one (flow's extraction). The
rtl check was then run alone on that build, with the implementation's
configuration (``patience = 10``)::

  signoff run signoff/eqic.toml --only rtl -D variant=eco --out <folder of its own>

2 Result
========

The check passed, 7 of 7 items, in 1,522 s. By the dates of its files,
it read the RTL as written, and its proof on that read ran from 11:38 to
11:53 and ended: all 9,007 clocked registers were paired and proved, and
222 of 29,166 compare points rested on its random cycles, as in run
rtl-03 (224 of 29,154). It made no optimised read. The gate form of
``clock_gate`` with its enable on the load condition OR the reset, and
the recirculating multiplexer gone, is therefore one that the check
follows, and the form was then carried to the other units.

On the same layout, ``--only power`` gave ``power_mw`` = 72.19 against
73.95 in release 1.3 (run release-1.3b). The locked testbench passed on
this RTL, 16 of 16 runs.

The logs of this run were on a build folder of a machine that was later
replaced; the figures above were noted from them when the run ended, and
the check is run again on the final RTL by the release's sign-off run.
