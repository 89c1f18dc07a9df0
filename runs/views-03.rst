==============================================================
Run views-03: late symbol output arcs on the route-23 layout
==============================================================

1 Run
=====

The database was the ECO database of run route-23, on which every port
buffer is placed at its pin. The ECO results, hand-off views, sign-off
slack run and extraction rules were copied from the build folder of that
run, and the hand-off views were not written again. ``make check-views``
on that folder failed at the slow corner with 79 of 414 figures over the
tolerance, none of them optimistic. The worst were the output setup figures of the
symbol outputs, ``s_samp_ready`` and ``m_sym_valid``::

  over  s_samp_ready   clk  output setup  view 5.5458  flat 5.5289  +16.9 ps pessimistic  (extraction +2.7, view +14.2)
  over  m_sym_i[3]     clk  output setup  view 4.7332  flat 4.7205  +12.7 ps pessimistic  (extraction -0.5, view +13.2)
  FAIL  slow view within 10 ps of flat: 79 of 414 over, 0 of them optimistic, worst +16.9 ps at s_samp_ready output setup

The fast view passed, with 0 of 414 figures over and the worst at +7.4 ps.
The late arcs of ``m_sym_i[3]`` and ``s_samp_ready`` were then timed in
sessions of the layout tool and of OpenROAD on the hand-off parasitics,
and views were written again in sessions of their own.

2 Findings
==========

The late arc of each output was compared with three timings of the same
path, all with derates of 1, from the clock port, at 0.020 pF:

* the layout tool's own timing, in a session set up as the one that
  writes the view,
* flat timing in OpenROAD from an ideal clock edge of the read-back's
  slew (0.196 ns), with the hand-off parasitics,
* flat timing in OpenROAD with the clock port driven as in the check.

The table below gives the results in ns for two outputs, each for its
worst edge in the view.

=====================================  ================  ================
timing                                 ``m_sym_i[3]``    ``s_samp_ready``
=====================================  ================  ================
view, table value                      4.3716            5.1455
layout tool, same session              4.3668            5.1399
flat, ideal clock edge                 4.3611            5.1297
view read-back, from the clock edge    4.5078            5.2817
flat, clock port driven                4.4907            5.2681
=====================================  ================  ================

The difference therefore splits into three parts, given in ps below.

=====================================  ================  ================
part                                   ``m_sym_i[3]``    ``s_samp_ready``
=====================================  ================  ================
model writer over its own timing       +4.8              +5.7
layout tool over OpenROAD              +5.8              +10.1
clock port, lumped against driven      +6.6              -2.2
sum, without derates                   +17.1             +13.6
=====================================  ================  ================

With the late derate of 1.05 the sum becomes the figure of the check
(view +14.2 ps for ``s_samp_ready``, +18.0 ps for the fall of
``m_sym_i[3]``, which the check reports as +13.2 ps against the rise of
flat timing).

2.1 Model writer
----------------

At an ideal clock edge and no external load, the writer's late arcs of
the 33 clk outputs lie 0.7 to 7.7 ps above the tool's own timing of the
same paths, by an amount that follows the launching register (4.9 to
5.4 ps for those launched by ``u_symbol_fifo.read_pointer_q[0]``). For
``m_sym_i[3]`` it was the same within 0.1 ps for each edge (4.9 ps
rising, 5.4 ps falling) at the clock slews and loads that were tried
(0 and 0.174 ns, up to 1.2 pF). The early arcs of the same
outputs equal the tool's own timing within 0.5 ps. Setting the derates to 1, the output loads to
0, or the gate inputs back to the default changed no value of the late
table of ``m_sym_i[3]``, and the view written again was the same file,
byte for byte. The writer takes no option for it.

2.2 Delay at the port load
--------------------------

Each symbol output and ``s_samp_ready`` is now driven by a buffer at the
pin (``sg13g2_buf_4`` for ``m_sym_i[3]``, ``sg13g2_buf_2`` for
``s_samp_ready``), so the 0.020 pF of the constraints is the whole load
of that buffer. From no load to 0.020 pF the layout tool adds 24.0 and
48.8 ps to these two paths, and OpenROAD 19.4 and 40.1 ps. At no load the
two timers agree within 1.4 ps. The tables follow the layout tool, which
writes them. Between the index points at 0.0031 and 0.0936 pF the tool's
own timing of ``m_sym_i[3]`` lies within 0.6 ps of a straight line, so
the index points and the interpolation add almost nothing.

2.3 Clock port
--------------

The check drives the clock port with the constraints' driver
(``sg13g2_buf_2``). In the read-back it drives the view's pin of
0.0581 pF, from which the arcs start as an ideal edge. In flat timing it
drives the extracted clock net, and the view's clock port is reached
3.1 ps earlier. This is the effect of run views-02, section 2.2, at the
clock input. Its part above is what remains of the difference, and it
differs between the two paths (+6.6 and -2.2 ps), which was not traced
further.

2.4 OpenROAD's model writer
---------------------------

A slow view was written with OpenROAD's ``write_timing_model`` from the
sign-off run's database and read back by the check. As in run views-02,
all 414 figures were over, 370 of them optimistic (the setup of
``m_sym_i[3]`` 86.8 ps early and its hold 1,147 ps late), so it is no
alternative.

3 Open and not covered
======================

No change was made. The part of section 2.1 lies inside the model writer
and no setting of its session moved it. The part of section 2.2 is the
difference between the layout tool's delay calculation and sign-off's
at a port load on a small buffer, which the view cannot avoid while the
layout tool writes it. The part of section 2.3 lies in the frame of the
check, which was not changed. The 10 ps tolerance is unchanged, and
``make check-views`` still fails at the slow corner with 79 figures over
(all pessimistic, worst +16.9 ps).

``make handoff`` and ``make check-views`` were not run again, since
nothing changed. The hold figures of the sample and scan inputs that are
over the tolerance by up to 0.8 ps (extraction +3.0 ps), the other outputs in detail,
the fast view and the route-20 views were not traced. The route-20
database was no longer on hand, so whether the port buffers raised the
part of section 2.2 is inferred from its dependence on load, not
measured.
