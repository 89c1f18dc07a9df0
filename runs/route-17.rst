==========================================================
Run route-17: the first layout of release 1.1
==========================================================

1 What was run
==============

Route-17 is the first layout of the 1.1 netlist with everything that the
release adds: the memory self-test (RTL of 3f36334), 64 groups of spare
cells, decap cells in the fill, the raw buffers 2 um above the cancelled
buffers and the self-test controller's flops in a block of their own.
Every stage ran at 8 threads from the working tree of commit 3f36334
(``make eco``), then the whole sign-off run (``signoff run
signoff/eqic.toml``, into a folder of its own), ``make stage-paths``
and ``make decoupling``. The trials that led to it are given in section
4; each started from synthesis and ran at 8 threads unless marked.

2 Against release 1.0
=====================

The figures of route-16 (release 1.0) and route-17 are given in the table
below. Sign-off's figures are its own, the others the flow's.

==================================  ====================  ====================
figure                              route-16 (1.0)        route-17
==================================  ====================  ====================
cells at synthesis (sign-off)       51,220                51,171
flops at synthesis                  8,741                 8,917
cell area at synthesis              829,359 um2           838,080 um2
utilization at synthesis            54.7%                 55.40% with spares
spare cells                         none                  64 groups, 704
                                                          cells, 8,593 um2
decap cells                         none                  58,494, 1.94 nF
cell area, routed (sign-off)        1,128,462 um2         1,158,897 um2
utilization, routed (sign-off)      66.7%                 67.9%
setup slack, slow, sign-off         +0.150 ns             +0.099 ns
hold slack, fast, sign-off          +0.108 ns             +0.099 ns
setup slack before the ECO, flow    +0.071 ns             -0.068 ns
hold slack before the ECO, flow     +0.062 ns             +0.083 ns
shift setup, slow, sign-off         +6.438 ns             +6.610 ns
power, workload                     72.4 mW               75.3 mW
static IR drop                      0.08% (1.00 mV)       0.10% (1.19 mV)
global route overflow               52 tracks             214 tracks
router markers, DRC                 0, clean              0, clean
wire length (sign-off)              4,010,351 um          4,192,917 um
==================================  ====================  ====================

The cells of each kind at each stage (count and um2, ``make
stage-paths``; the spare cells count as logic, the decap cells as
fill):

===================  ================  ================  ================  ================  ================
cells (count / um2)  place             cts               grt               routed            eco
===================  ================  ================  ================  ================  ================
logic                51,237 / 974,338  52,057 / 982,403  51,972 / 984,074  51,972 / 984,074  51,972 / 984,089
tree                 0 / 0             2,073 / 24,667    2,073 / 24,667    2,073 / 24,667    2,073 / 24,667
hold_delay           0 / 0             1,509 / 20,348    2,322 / 26,931    2,322 / 26,931    3,652 / 37,025
repair               12,892 / 117,958  12,721 / 100,857  14,294 / 112,482  14,294 / 112,482  14,343 / 113,014
antenna              0 / 0             0 / 0             14 / 76           19 / 103          19 / 103
tap                  0 / 0             0 / 0             0 / 0             0 / 0             0 / 0
fill                 0 / 0             0 / 0             0 / 0             80,404 / 768,115  79,668 / 757,476
===================  ================  ================  ================  ================  ================

The self-test takes 8,722 um2 and 176 flops at synthesis, and 956 cells
in the layout picture's count (the controller, the wrappers' enable and
mismatch flops and the compare trees). Power rose by 2.9 mW: the
workload's own figure, with the self-test idle, counts the leakage of
58,494 decap cells (0.06 mW against 0.016) and the clock of 176 more
flops and 64 spare flops.

3 Sign-off
==========

The sign-off run ended with SIGNOFF FAIL on the record check alone,
because ``runs/signoff.csv`` still held release 1.0's figures; 29 checks
passed, crossings among them::

  PASS  crossings    4 of 4 items passed, 133 s
  PASS  slack        39 of 39 items passed, 302 s
  PASS  drc          3 of 3 items passed, 1550 s
  PASS  mutants      2 of 2 items passed, 1783 s
  PASS  rtl          7 of 7 items passed, 2062 s
  figures: bench_pair_cycles=54 synth_cells=51171 die_area_um2=2.5702e+06 core_area_um2=2.4968e+06
           cell_area_um2=1.1589e+06 wire_length_um=4.1929e+06 power_mw=75.285 period_ns=7.27
           setup_slack_ns=0.098995 hold_slack_ns=0.098772 timed_endpoints=52793 exceptions=8
           excepted_endpoints=18722 max_delays_ns=27.27
  SIGNOFF FAIL eqic (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst hold endpoint is the ``s_axi_rdata`` output, padded by the ECO
to 0.1 ns on the flow's extraction and read 1.2 ps lower by sign-off.
Sign-off's DRC reports hold no marker at all. Those of release 1.0 held
2,069 M2.b and 8 NW.b1 markers inside the SRAMs along the edge where
each cancelled buffer abutted its raw buffer, which sign-off does not
count; the 2 um seam removed every one.

``make decoupling`` on this layout gave 112 pC that the block's own
capacitance must deliver after a ``clk`` edge, 991 pF of intrinsic
decoupling and 1,942 pF of decap cells, 2.93 nF in all, and a droop of
38 mV with the decap cells (113 mV without).

4 Global route overflow
=======================

Release 1.0 ended global routing 52 tracks over, 30 of them in the spine
and 22 in the band under the cancelled buffers. The trials of the 1.1
netlist are given in the table below, with the overflow by region
(spine, the band under the cancelled buffers at the south end of the
channel between the buffer columns, the channel's north end).

=========  ===========================================  ========  =====  ====  =====  =========
trial      change                                       overflow  spine  band  north  elsewhere
=========  ===========================================  ========  =====  ====  =====  =========
17a        first 1.1 netlist (RTL 867b2e1), 4 threads   609       125    0     0      484
17b        RTL de54fd0, 8 threads                       197       110    79    0      8
17c        controller flops in a block west of tap      176       61     65    43     7
           memory 2
17d        spare groups added                           256       78     91    74     13
17e        no spare group in the channel or the band    256       99     106   45     6
17f        tap memory 2 moved west under cancelled      2,089
           buffer 0 (not kept)
17g        2 um seam, decap cells in the fill           187
route-17   reset bypass as a kit cell (new synthesis)   214       172    27    3      12
=========  ===========================================  ========  =====  ====  =====  =========

At 4 threads the first trial placed part of the despreader north-east of
the raw buffers and routed 467 tracks over through the 10 um between
buffer column 1 and the die edge; at 8 threads the placement kept the release
arrangement. Left to the placer, the self-test controller spread over
the middle of the spine and the channel mouths; its block west of tap
memory 2 took the spine from 110 to 61 tracks. The spare groups added
about 80 tracks in the channel and the band, and keeping them out of
both did not change the total. From 17e on the figures move by 30 to 70
tracks with changes that do not touch the layout's inputs there (the
seam, the reset synthesis), so the placement of the spine and the band
answers small changes of the netlist. Moving tap memory 2 west under
cancelled buffer 0, to open the band, made it ten times worse and was
dropped.

In route-17 most of the overflow is back in the spine (172 tracks, at
most 2 over a gcell edge, all within the capacity held back for
detailed routing), and the band holds 27. Detailed routing ended with no
marker. The causes named in run route-09 still hold: removing the spine
overflow needs the window split by stream in the RTL or a lane order
where sharing lanes abut. The unused directions of the two-port buffers
(port A read, port B write) are not tested by the self-test, since this
global route shows no room for their nets at the pin edges.

5 Not run
=========

The hand-off views and their read-back were not written from this run;
they belong to the release rebuild.
