#==============================================================================
# config.mk : EQIC layout flow settings
#==============================================================================

FLOW_DIR     := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS         = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

#------------------------------------------------------------------------------
# Design and platform
#------------------------------------------------------------------------------
export DESIGN_NAME      = eqic
export DESIGN_NICKNAME  = eqic
export PLATFORM         = ihp-sg13g2
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS              = slow fast

# Wire and layer RC of each corner for the estimates of every stage, fitted
# to sign-off's extraction of a routed layout of this block
export LAYER_PARASITICS_FILE        = $(FLOW_DIR)/rc_corners.tcl

export NUM_CORES                    = 8
export OR_SEED                      = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export SKIP_REPORT_METRICS          = 1

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# The outline was frozen with the first RTL freeze, sized then at 54%
# utilization with the long side north, and stays fixed for later RTL
export DIE_AREA           = 0 0 2021.895 1271.185
export CORE_AREA          = 10.08 11.34 2011.68 1258.74

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
# Keep-outs come from the macro script, which leaves the pin edges open
export MACRO_PLACE_HALO     = 0 0
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Tie cells stay where synthesis put them, and the flow does not strip the
# buffers of synthesis ahead of its own repair.
export SKIP_REPAIR_TIE_FANOUT = 1
export REMOVE_ABC_BUFFERS     = 0

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The flow's seed does not reach the placer, so its own seed is pinned here
export GLOBAL_PLACEMENT_ARGS  = -random_seed 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/slices.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/tie_sinks.tcl

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree as well, so the flags of the
# tree builder are given whole. The skew bound and the building of pin
# latencies as skew are options of the layout tool's own and come in from
# the tool layer as CTS_TOOL_ARGS. No distance between buffers is given:
# at 160 um it strung up to 30 cells ahead of the clock gates and made the
# insertion delay 3.3 ns (runs/account-01.rst).
# The root is one large inverter at the pin, as the plan of the tree
# gives (specification, section 8.2). Left to pick, the builder took an
# inv_4 at the pin for the layout of route-21 and reached the flops at
# 2.75 ns instead of 1.9 ns; with the inverter the same placement reached
# them at 2.0 ns.
export CTS_CLUSTER_SIZE  = 8
export CTS_ROOT_CELL     = sg13g2_inv_16
export CTS_ARGS          = -sink_clustering_enable -repair_clock_nets \
                           -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                           -root_buf $(CTS_ROOT_CELL) \
                           $(CTS_TOOL_ARGS)

# The SRAM clock pins are built this much earlier than the flops, derived
# in the specification (section 8.2)
export PRE_CTS_TCL        = $(FLOW_DIR)/pre_cts.tcl
export SRAM_CLOCK_ADVANCE = 1.0

# Port budgets follow the mean clock arrival, so timing is repaired only
# after the constraints are read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export EQIC_FLOW_DIR          = $(FLOW_DIR)
export EQIC_FLOW_SDC          = $(PROJECT_DIR)/constraints/flow.sdc

# Hold is repaired to 0.1 ns after the tree and after global routing. From
# global route to the routed extraction the fast corner's hold moved by
# +0.003 ns at the median and 0.045 ns at the 99th percentile, and 37 of
# 16,416 near ends fell below the margin (run route-19), so the margin has
# no allowance for drift and the ECO repairs only the ends that miss it.
# Sign-off read the fast corner's hold 5 ps below the ECO's own figure
# (route-20), so the ECO aims 10 ps higher to keep 0.1 ns at sign-off.
# Sign-off read paths of weak cells on long wires up to 0.2 ns later than
# the flow's timer, so setup is repaired with a margin.
export HOLD_SLACK_MARGIN  = 0.1
export ECO_HOLD_MARGIN    = 0.11
export SETUP_SLACK_MARGIN = 0.15

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The final report extracts with the slow corner's rules (RCX_RULES, from
# the Makefile) and then each corner again with its own
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl

# Decap cells go in every gap of four sites or more and fill cells close the
# rest. The filler takes the widest cell that fits, so the fill cells of four
# and eight sites are left out. Placed after routing in the base flow and
# before the final route of the ECO, the decap cells left no marker in the
# kit's deck.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
