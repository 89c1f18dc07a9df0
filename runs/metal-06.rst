==================================================================
Runs metal-01 to metal-06: trials of the release 1.3 metal stage
==================================================================

The metal-only stage of release 1.3 (``make metal``, ``eco/metal.tcl``)
was tried six times on the rebuilt release 1.2 database before the
release run. Each trial drew the patch of ``eco/patch.tsv`` on the
routed release 1.2 database at 8 threads, wrote the final reports and
the GDS, and was then compared with release 1.2 layer by layer
(``eco/mask_diff.py``). The build folder of these trials was on a machine
that has since been replaced, so their logs are gone; the figures below
are those read from the logs and reports at the time. The release run
(``runs/release-1.3.rst``) rebuilt everything from a clean clone.

1 Series
========

=========  ==========  ==============================================================  ==============================================================
run        commit      what changed                                                    what it showed
=========  ==========  ==============================================================  ==============================================================
metal-01   43661b4     first draw: cells locked, spares reconnected, touched nets'     sign-off's equiv proved the patched final netlist equal to the
                       wires destroyed, incremental global route on every layer,       copy's; sign-off's frozen check ended in error, as the layout
                       detailed route; the rdata inverter of release 1.2 left          tool's database of release 1.2 (schema 0.139) was newer than
                       without a load                                                  the check reads (0.129), so the frozen start became the
                                                                                       release 1.2 DEF; the 1.2 bench failed on the copy only at
                                                                                       ``STATUS`` bit 6; the sign-off slack of the patch's paths had
                                                                                       its minimum, hold +0.101 ns in shift at the fast corner, at
                                                                                       ``u_axi_regs.nb_x_frame_q[12]`` ``SCD``
metal-02   dev trial   the same stage, its GDS compared layer by layer with release    Metal5 differed from release 1.2 in 179 polygons
                       1.2 for the first time
metal-03   dev trial   global route capacity of Metal5 cut to nothing for the          Metal5 still differed in 204 polygons (the detailed router
                       patch's nets                                                    does not follow the global route's layer adjustment); every
                                                                                       own check passed; frozen 7 of 7, 72 nets rerouted
metal-04   dev trial   ``set_routing_layers -signal Metal2-Metal4`` before the         three nets still touched Metal5: the release 1.2 nets that
                       incremental route; release 1.2 nets that only gain a load       lost their driver's wire when it moved
                       keep their wires
metal-05   adf5cf8     the rdata inverter of release 1.2 keeps its wire to             Metal5, TopVia1 and TopMetal1 equal to release 1.2; Via4
                       ``s_axi_rdata_q[6]``, and the patch drives its input            two cuts more; sign-off's equiv, drc, lvs, ir, power, slack,
                                                                                       electrical and routing checks passed
metal-06   80cca70     a spare buffer (``spare_01_buf``) between the flag and its      the flow's own timing after the stage: hold +0.111 ns at the
                       scan successor, for the 0.101 ns hold of metal-01               fast corner, setup +0.315 ns at the slow corner; masks changed
                                                                                       Metal2, Via1, Via2, Metal3, Via3, Metal4 and Via4 (two cuts);
                                                                                       Metal5, TopVia1 and TopMetal1 unchanged
=========  ==========  ==============================================================  ==============================================================

2 Findings
==========

* The layout tool's database of the frozen start cannot be read by
  sign-off's frozen check (schema 0.139 against 0.129). The start is
  therefore given to it as the release 1.2 DEF, which holds the cells,
  places, pins, outline and routed wires that the check compares.
* Lowering the global route's capacity of a layer does not keep the
  detailed router off it. Only the routing layer range of the stage does,
  together with keeping the wires of the release 1.2 nets that the patch
  extends: a net whose wire is destroyed is routed again from its pins,
  and the router then takes any layer.
* The read data inverter ``_046960_`` of release 1.2 drove
  ``s_axi_rdata_q[6]`` through a Metal5 wire. Leaving it without a load
  (the first patch) moved that wire; driving its input from the patch
  and keeping the inverter in the path keeps it.
* The patch's paths met the 0.1 ns hold margin at both corners in the
  flow's timing after the buffer of metal-06. The trials whose logs were
  read left no router marker and no antenna violation.
* Global route overflow, measured by a fresh global route of the start
  database and of the result (``eco/route_overflow.tcl``), was 63 tracks
  on the start and 57 on metal-05: the fresh route of the start does not
  repeat the 71 tracks of route-24's own run, so the two are compared with
  each other.
