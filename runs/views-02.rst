==========================================================
Run views-02: release 1.1 views traced to their writing
==========================================================

1 Run
=====

The database was the final ECO database of release 1.1 (commit 0ca4456),
copied with its extraction rules and synthesis results from the build
folder of the clean-clone release run, so that make rebuilt no stage.
The sign-off slack run of this build folder gave the release figures::

  PASS  slack        39 of 39 items passed, 313 s
  figures: period_ns=7.27 setup_slack_ns=0.1537 hold_slack_ns=0.1096

``make handoff`` and ``make check-views`` first ran with the scripts of
the release (commit 545c453). The Liberty views were the same files as
the release's, byte for byte, and the check failed on the same 47 of the
828 port figures, 26 at the slow corner and 21 at the fast one. After the
fix of section 3, ``make handoff``, ``make check-views`` and ``make
check-views-bad`` ran at commit f0283b1 in 7.4 minutes at 4 threads.

The causes were found with views of one corner written in sessions of
their own, each with one setting changed, and read back by the check's
scripts against the flat tables of the same run.

2 Causes
========

2.1 Gate inputs timed together
------------------------------

By default the layout tool times the inputs of a gate that carry one
signal as switching together. Its model writer then gives 24 symbol data
outputs early arcs with less delay than the tool's own paths to the same
ports, while sign-off times each input alone. For ``m_sym_code[0]`` at
the slow corner the session's shortest path ends at 4.242 ns without
derate at a load of 0.042 pF, and the early table of the view gave
4.168 ns, 74 ps less. With each input timed alone the table gives
4.241 ns. The setting changed the early arcs of 21 symbol outputs at the
slow corner (up to 74 ps) and 22 at the fast one (up to 27 ps), and the
hold tables of 91 inputs at the slow corner (up to 8.4 ps) and 85 at the
fast one (up to 2.2 ps). Every other table stayed within 0.5 ps. The
tool's log excerpts (section 5) hold the tables and the path.

This cause explains 39 of the 47 figures: the hold of the symbol outputs,
17 at the slow corner and 20 at the fast one, up to 68 ps pessimistic,
and the hold of ``s_samp_data[56]`` and ``s_samp_data[61]`` at the slow
corner, 11 ps pessimistic. The symbol outputs leave from the clock-gated
entries of the symbol FIFO, but the clock gates were not the cause, since
the late arcs of the same outputs agreed with flat timing within 6.4 ps
before and after. The gates that the tool treats in this way were not
found. The 3,330 gates that it lists with inputs of one signal lie
outside the combinational fan-in of the three symbol outputs searched
(``m_sym_code[0]``, ``m_sym_i[2]`` and ``m_sym_q[3]``), so the cause is
given by its effect on the tables.

2.2 Port wires of the sample inputs
-----------------------------------

The other 8 figures are the setup and hold of five sample inputs whose
port wire runs 430 to 550 um from the pin to its first cell (an input
buffer, a repair buffer or a hold buffer), with 290 to 480 ohm and up to
0.136 pF. The view reads these inputs up to 12.2 ps late, so their setup
is pessimistic and the hold of ``s_samp_data[28]`` and
``s_samp_data[50]`` at the slow corner is 10.1 ps optimistic. Over the 64
sample inputs at the slow corner the difference follows the product of
the wire's resistance and capacitance, with a correlation of 0.93 for
setup and -0.93 for hold. Of the 64, 37 have their first cell more than
300 um from the pin and 12 within 100 um. The table below gives the
range of the difference (view less flat, in ps) for these two sets.

=======================  ==============  ==============  ==============  ==============
first cell from the pin  setup, slow     hold, slow      setup, fast     hold, fast
=======================  ==============  ==============  ==============  ==============
within 100 um (12)       -3.1 to -1.6    +2.2 to +3.3    -2.9 to -1.2    +1.4 to +3.0
over 300 um (37)         +0.8 to +12.2   -10.1 to +0.8   +1.2 to +10.1   -8.7 to -0.8
=======================  ==============  ==============  ==============  ==============

A Liberty pin has one capacitance, and the arcs of the view start from an
ideal edge at the pin. At the chip the constraints' driver
(``sg13g2_buf_2``) drives that capacitance as a lump, and the view then
adds the wire from an ideal edge. In flat timing the driver drives the
extracted wire itself. The first lines below are flat timing of
``s_samp_data[28]`` at the slow corner (min, with derates), the second
the read-back through the view, and the last flat timing from an ideal
edge of the same slew at the port::

     2    0.1357    0.3574    0.2641    0.2641 v s_samp_data[28] (in)
                    0.3606    0.0000    0.2641 v input1644/A (sg13g2_buf_1)

   0.1357    0.3529    0.2535    0.2535 v s_samp_data[28] (in)
             0.3529    0.0000    0.2535 v u_eqic/s_samp_data[28] (eqic)

   0.1357    0.3574    0.0000    0.0000 v s_samp_data[28] (in)
             0.3961    0.0184    0.0184 v input1644/A (sg13g2_buf_1)

Flat timing puts the input buffer at 0.2641 ns with a slew of 0.361 ns.
Through the view the driver reaches the pin at 0.2535 ns, and the view
adds 18 ps of wire and a slew of 0.396 ns at the buffer, so the register
sees the change 14 ps later. The layout tool's own timing of the driven
wire agrees with flat timing at the buffer (0.2642 ns, tool log excerpts,
section 5.2). With the driver replaced by an ideal edge of 0.3529 ns at
the port in both sessions, the view and flat timing gave the same hold
and setup slack of ``s_samp_data[28]`` within 0.6 ps. The tables of the
view are thus right for the edge that they assume, and what they cannot
state is the resistance between the pin and the first cell.

2.3 Causes ruled out
--------------------

The table below lists the other settings of the view sessions that were
changed one at a time, and what each did to the written tables.

=================================  ==========================================
setting of the view session        effect on the views
=================================  ==========================================
driving cell on every input, on    none, every table the same
the data inputs only, on none
no output load                     none
port delays without reference      none
pins (constraints read as before
the clock tree)
clock uncertainty set to 0         the minimum period of each clock pin,
                                   220 ps shorter, and no other table
derates set to 1                   setup, hold, minimum period and pulse
                                   width tables, no delay table, as run
                                   views-01 found
OpenROAD's ``write_timing_model``  414 of 414 figures over at the slow
in place of the layout tool's      corner, worst +1,735 ps, not used
=================================  ==========================================

The views are still written in one session for each corner, with
propagated clocks. The fast view agrees with fast flat timing on every
clock-to-output figure within 2.4 ps (6.9 ps at the slow corner), so it
holds no slow delays.

3 Fix
=====

Commit 5355595 adds the settings of the layout tool for the view
sessions, which time each input of a gate alone (tools' description,
section 2), and commit 8064e91 has each view session read them through
``VIEW_SETTINGS`` before the model is written. Commit f0283b1 has the
check name each figure over the tolerance pessimistic or optimistic and
count the optimistic ones in its verdict. What the check compares and its
tolerance of 10 ps are unchanged. Commit c8d9d77 adds a bad input for the
new labels, a slow view with the setup of ``s_samp_data[5]`` 50 ps early,
which the check must name optimistic, as it must name the 50 ps late one
pessimistic.

The port wires of section 2.2 are not fixed. Their cause lies in the
layout: the first cell on each of these nets is a buffer 430 to 550 um
from the pin, while the port buffer of ``s_samp_data[57]`` stands 18 um
from its pin. A buffer at each sample input pin would leave the views a
short wire to state. That needs a layout run, which this run did not
make.

4 Results
=========

The verdicts of ``make check-views`` after the fix were the following::

  FAIL  slow view within 10 ps of flat: 8 of 414 over, 3 of them optimistic, worst +12.2 ps at s_samp_data[42] setup
  FAIL  fast view within 10 ps of flat: 1 of 414 over, 0 of them optimistic, worst +10.1 ps at s_samp_data[42] setup

The abstract, the flat timing against sign-off at all 53,628 endpoints
of each corner (worst difference 0.0 ps) and the matching of the 414 port
figures passed as before. ``make check-views-bad`` caught its broken
abstract, its broken Liberty and its broken sign-off table (exit 0).
Run again at commit c8d9d77, it also caught the early Liberty (exit 0)::

  over  s_samp_data[5]       clk      setup         view  -1.7435  flat  -1.7919    +48.5 ps pessimistic  (extraction -0.1, view +48.5; u_sample_port.skid_head_q[5]$_DFFE_PN0P_/D)
  over  s_samp_data[5]       clk      setup         view  -1.8435  flat  -1.7919    -51.5 ps optimistic   (extraction -0.1, view -51.5; u_sample_port.skid_head_q[5]$_DFFE_PN0P_/D)

The table below sums up each corner before and after the fix.

======  ======================  ==============  =====================  ======================
corner  views                   figures over    optimistic, worst      worst difference
======  ======================  ==============  =====================  ======================
slow    release 1.1             26              92, 10.1 ps            -68.0 ps, symbol hold
slow    gate inputs one by one  8               155, 10.1 ps           +12.2 ps, sample setup
fast    release 1.1             21              113, 8.3 ps            -26.0 ps, symbol hold
fast    gate inputs one by one  1               143, 8.7 ps            +10.1 ps, sample setup
======  ======================  ==============  =====================  ======================

The optimistic column counts every figure on the optimistic side of
flat timing, within the tolerance or not. More lie there after the fix
because the symbol outputs' hold now falls on both sides of zero.

The table below gives each figure that was over the tolerance before or
after the fix, with the difference of the view from flat timing in ps,
its direction after the fix and its cause (section 2.1 or 2.2). A
negative output hold and a positive setup or input hold are pessimistic.

===================  ======  ===========  ========  ========  ===========  =====
port                 corner  figure       before    after     after is     cause
===================  ======  ===========  ========  ========  ===========  =====
``m_sym_code[0]``    slow    output hold  -68.0     +1.8      optimistic   2.1
``m_sym_code[1]``    slow    output hold  -23.0     +1.0      optimistic   2.1
``m_sym_code[2]``    slow    output hold  -53.4     +1.1      optimistic   2.1
``m_sym_i[0]``       slow    output hold  -38.8     +1.1      optimistic   2.1
``m_sym_i[1]``       slow    output hold  -51.7     +0.3      optimistic   2.1
``m_sym_i[2]``       slow    output hold  -56.1     -0.7      pessimistic  2.1
``m_sym_i[3]``       slow    output hold  -39.9     -0.4      pessimistic  2.1
``m_sym_i[4]``       slow    output hold  -53.4     -0.2      pessimistic  2.1
``m_sym_i[5]``       slow    output hold  -21.5     +0.6      optimistic   2.1
``m_sym_i[7]``       slow    output hold  -52.8     +0.8      optimistic   2.1
``m_sym_q[0]``       slow    output hold  -60.8     +0.8      optimistic   2.1
``m_sym_q[1]``       slow    output hold  -53.7     +0.8      optimistic   2.1
``m_sym_q[4]``       slow    output hold  -46.8     +0.5      optimistic   2.1
``m_sym_q[5]``       slow    output hold  -27.2     +0.9      optimistic   2.1
``m_sym_q[6]``       slow    output hold  -41.6     +2.4      optimistic   2.1
``m_sym_q[7]``       slow    output hold  -55.5     -1.1      pessimistic  2.1
``m_sym_q[8]``       slow    output hold  -15.6     +0.6      optimistic   2.1
``s_samp_data[56]``  slow    hold         +11.2     +3.3      pessimistic  2.1
``s_samp_data[61]``  slow    hold         +11.1     +3.3      pessimistic  2.1
``m_sym_code[0]``    fast    output hold  -26.0     -0.2      pessimistic  2.1
``m_sym_code[1]``    fast    output hold  -22.0     -0.8      pessimistic  2.1
``m_sym_code[2]``    fast    output hold  -21.5     -0.4      pessimistic  2.1
``m_sym_code[3]``    fast    output hold  -22.9     -0.3      pessimistic  2.1
``m_sym_i[0]``       fast    output hold  -19.0     -1.1      pessimistic  2.1
``m_sym_i[1]``       fast    output hold  -20.3     +0.5      optimistic   2.1
``m_sym_i[2]``       fast    output hold  -22.9     -0.8      pessimistic  2.1
``m_sym_i[3]``       fast    output hold  -22.6     -0.1      pessimistic  2.1
``m_sym_i[4]``       fast    output hold  -21.0     -0.5      pessimistic  2.1
``m_sym_i[5]``       fast    output hold  -12.1     -0.0      pessimistic  2.1
``m_sym_i[7]``       fast    output hold  -20.3     +0.3      optimistic   2.1
``m_sym_q[0]``       fast    output hold  -23.5     -0.3      pessimistic  2.1
``m_sym_q[1]``       fast    output hold  -21.2     +0.0      optimistic   2.1
``m_sym_q[2]``       fast    output hold  -10.5     -0.6      pessimistic  2.1
``m_sym_q[4]``       fast    output hold  -17.0     -0.1      pessimistic  2.1
``m_sym_q[5]``       fast    output hold  -11.3     +0.0      optimistic   2.1
``m_sym_q[6]``       fast    output hold  -22.8     +0.3      optimistic   2.1
``m_sym_q[7]``       fast    output hold  -21.1     -0.1      pessimistic  2.1
``m_sym_q[8]``       fast    output hold  -13.3     -0.7      pessimistic  2.1
``m_sym_q[9]``       fast    output hold  -10.8     -0.3      pessimistic  2.1
``s_samp_data[28]``  slow    hold         -10.1     -10.1     optimistic   2.2
``s_samp_data[28]``  slow    setup        +12.0     +12.0     pessimistic  2.2
``s_samp_data[42]``  slow    hold         -3.3      -10.0     optimistic   2.2
``s_samp_data[42]``  slow    setup        +12.2     +12.2     pessimistic  2.2
``s_samp_data[47]``  slow    setup        +10.4     +10.4     pessimistic  2.2
``s_samp_data[50]``  slow    hold         -10.1     -10.1     optimistic   2.2
``s_samp_data[50]``  slow    setup        +11.6     +11.6     pessimistic  2.2
``s_samp_data[51]``  slow    setup        +10.3     +10.3     pessimistic  2.2
``s_samp_data[42]``  fast    setup        +10.1     +10.1     pessimistic  2.2
===================  ======  ===========  ========  ========  ===========  =====

The hold of ``s_samp_data[42]`` at the slow corner was within the
tolerance only because the early error of section 2.1 hid 6.7 ps of its
wire. The hold of the AXI4-Lite write data moved the same way, from
+6.0 ps to -4.4 ps at the slow corner, and stays within the tolerance.

5 Open and not covered
======================

``make check-views`` still fails (exit 2) on the nine figures of section
2.2, three of them optimistic by 10.0 to 10.1 ps (sample input hold at the
slow corner). At the fast corner, which decides hold at sign-off, the
most optimistic figure is the hold of ``s_samp_data[42]`` at 8.7 ps,
within the tolerance. These figures stand open until the layout puts a
buffer at each sample input pin (section 3).

The minimum period of each clock pin in the views holds the setup
uncertainty of the constraints (the clock uncertainty row of section
2.3), and the integration notes now say so. As in run views-01, the
pulse width and minimum period arcs, the pin capacitances and limits of
the views, the typical corner and the shift mode were not compared, and
the views were read back in OpenROAD only.
