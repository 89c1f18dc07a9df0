#==============================================================================
# Makefile : EQIC build stages
#==============================================================================

RTL        ?= $(sort $(wildcard rtl/*.sv))
BUILD      ?= build/flow
SYNTH_DIR  := $(BUILD)/synth
RESULTS    := $(BUILD)/results/ihp-sg13g2/eqic/base
LOGS       := $(BUILD)/logs/ihp-sg13g2/eqic/base
REPORTS    := $(BUILD)/reports/ihp-sg13g2/eqic/base

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
SLOW_LIBS_YAML = $(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))

include tools/tools.mk
include checks/checks.mk
include checks/gates.mk
include power/power.mk

.PHONY: test test-model test-units test-signoff
.PHONY: stage-paths decoupling account
.PHONY: sums reset-crossings all synth floorplan place cts grt route final redo-cts redo-grt redo-route redo-final eco handoff signoff defs timing check-floorplan check-floorplan-bad check-slices congestion early equiv picture ci-flow test clean-flow
.PHONY: check-spares check-spares-bad spare-table sram-timing release-layout start-sums

all: ci-flow

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/eqic.v flow/count_cells.py
	python3 flow/count_cells.py $(SYNTH_DIR)/eqic.v > $@

#------------------------------------------------------------------------------
# Layout through global placement
#------------------------------------------------------------------------------
# The flow starts from the synthesized netlist. Naming the netlist and its SDC
# with -o keeps the flow from rebuilding them.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         OPENROAD_EXE=$(PNR_TOOL) $(PNR_FLOW_VARS) \
         RCX_RULES=$(CURDIR)/$(RULES_DIR)/rcx_slow.rules \
         EQIC_RULES_SLOW=$(CURDIR)/$(RULES_DIR)/rcx_slow.rules \
         EQIC_RULES_FAST=$(CURDIR)/$(RULES_DIR)/rcx_fast.rules \
         -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

# Extraction rules of each corner. Sign-off extracts with the kit's rules
# and times the slow corner with 12% more capacitance and the fast one with
# 12% less, resistance unchanged (the units of its parasitics files), so
# the routed extractions of the flow use the kit's rules scaled alike.
RULES_DIR    := $(BUILD)/rules
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88
RULES        := $(RULES_DIR)/rcx_slow.rules $(RULES_DIR)/rcx_fast.rules

$(RULES_DIR)/rcx_%.rules: flow/scale_rules.py
	mkdir -p $(RULES_DIR)
	python3 flow/scale_rules.py $(RC_SCALE_$*) $(PLATFORM_DIR)/IHP_rcx_patterns.rules $@

# Any change of the layout scripts or constraints restarts the layout
LAYOUT_SCRIPTS = flow/config.mk flow/tracks.tcl flow/post_floorplan.tcl flow/scan_swap.tcl \
                 flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/fastroute.tcl flow/slices.tcl \
                 flow/post_global_place.tcl flow/scan_stitch.tcl flow/buffer_trees.tcl \
                 flow/rc_corners.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/final_corners.tcl flow/tie_sinks.tcl flow/port_hold.tcl flow/post_grt.tcl flow/port_buffers.tcl \
                 flow/spares.tcl flow/place_gates.tcl

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/eqic.v $(wildcard constraints/*.sdc) $(LAYOUT_SCRIPTS) $(RULES)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(SYNTH_DIR)/eqic.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) $(CURDIR)/$(RESULTS)/2_floorplan.odb

place: floorplan
	$(LAYOUT) $(CURDIR)/$(RESULTS)/3_place.odb

#------------------------------------------------------------------------------
# Clock tree, routing and the final layout
#------------------------------------------------------------------------------
# Each stage starts from the database of the one before. A stage whose
# scripts changed is run again with redo-STAGE (redo-cts, redo-grt,
# redo-route, redo-final), which leaves the earlier stages as they are.
cts: place
	$(LAYOUT) $(CURDIR)/$(RESULTS)/4_cts.odb

grt: cts
	$(LAYOUT) $(CURDIR)/$(RESULTS)/5_1_grt.odb

route: grt
	$(LAYOUT) $(CURDIR)/$(RESULTS)/5_route.odb

final: route
	$(LAYOUT) finish

redo-cts redo-grt redo-route redo-final: redo-%:
	$(LAYOUT) do-$*

#------------------------------------------------------------------------------
# ECO on the routed database
#------------------------------------------------------------------------------
# The ECO script repairs the last setup, hold, slew and antenna misses of
# the routed design into a flow variant of its own, from which the final
# reports and the GDS are written as for the base layout.
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/eqic/eco
ECO_LAYOUT   = $(LAYOUT) FLOW_VARIANT=eco EQIC_ECO_SOURCE=$(CURDIR)/$(RESULTS)

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(ECO_SCRIPT) $(RULES)
	mkdir -p $(ECO_RESULTS) $(BUILD)/logs/ihp-sg13g2/eqic/eco $(BUILD)/reports/ihp-sg13g2/eqic/eco
	$(ECO_LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_LAYOUT) do-6_report do-gds

# A new netlist or layout script removes every later result, so the base
# layout is built again before its ECO
$(RESULTS)/6_final.gds: $(RESULTS)/1_2_yosys.v
	$(MAKE) final

# The layout of the release: the routed design after its ECO stage (eco).
# A metal-only change of it (eco/eco.mk) is the variant metal.
RELEASE_VARIANT ?= eco
RELEASE_RESULTS := $(BUILD)/results/ihp-sg13g2/eqic/$(RELEASE_VARIANT)
RELEASE_CONFIG  := signoff/eqic.toml
RELEASE_SYNTH   := $(SYNTH_DIR)/eqic.v

release-layout: $(RELEASE_RESULTS)/6_final.gds

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# Each corner's SPEF is extracted with the rules of that corner (RULES_DIR),
# by OpenROAD, whose extraction sign-off uses. Each
# timing view is written in a session of its own corner, so that no view
# takes the clock-to-output delays of the other, and with the timer
# settings of VIEW_SETTINGS, which time every gate input alone as sign-off
# does.
HANDOFF := $(BUILD)/handoff

handoff: release-layout $(RULES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp $(RELEASE_RESULTS)/6_final.gds $(HANDOFF)/eqic.gds
	cp $(RELEASE_RESULTS)/6_final.v $(HANDOFF)/eqic.v
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(HANDOFF)/constraints/
	python3 flow/pin_file.py $(RELEASE_RESULTS)/6_final.def $(HANDOFF)/eqic.pins
	FINAL_DEF=$(RELEASE_RESULTS)/6_final.def HANDOFF_DIR=$(HANDOFF) \
	EQIC_RULES_SLOW=$(CURDIR)/$(RULES_DIR)/rcx_slow.rules EQIC_RULES_FAST=$(CURDIR)/$(RULES_DIR)/rcx_fast.rules \
		openroad -no_init -no_splash -threads 4 -exit flow/handoff_parasitics.tcl > $(HANDOFF)/views_parasitics.log 2>&1 \
		|| { tail $(HANDOFF)/views_parasitics.log; exit 1; }
	for view in abstract slow fast; do \
		FINAL_ODB=$(RELEASE_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=$$view VIEW_SETTINGS=$(VIEW_SETTINGS) \
			$(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF)/views_$$view.log 2>&1 \
			|| { tail $(HANDOFF)/views_$$view.log; exit 1; }; \
	done
	ls -l $(HANDOFF)

#------------------------------------------------------------------------------
# Hand-off views read back
#------------------------------------------------------------------------------
# The abstract is read with the technology LEF in the layout tool and held
# to the final DEF. Each timing view is timed in a chip of its own ports and
# compared port by port with flat timing of the sign-off run's layout and
# parasitics, which must first equal sign-off at every endpoint.
VIEWS_CHECK   := $(BUILD)/views-check
VIEWS_SIGNOFF ?= $(BUILD)/signoff-views
# Tolerance of the port figures in ps
VIEWS_PS      := 10
SIGNOFF_TABLE  = $(VIEWS_SIGNOFF)/timing/func/$(1)/sta.tsv
VIEW_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: check-views check-views-bad views-flat

$(call SIGNOFF_TABLE,slow_1p08V_125C): $(RELEASE_RESULTS)/6_final.def
	signoff run $(RELEASE_CONFIG) --only slack -j 4 -D build=$(BUILD) -D variant=$(RELEASE_VARIANT) --out $(VIEWS_SIGNOFF)

# Flat timing of each corner: in the sign-off frame, in the frame of the
# read-back, and in that frame with the hand-off parasitics
VIEWS_FLAT_SIGNOFF := $(foreach corner,slow fast,$(foreach frame,signoff ports,$(VIEWS_CHECK)/flat_$(frame)_$(corner).tsv))
VIEWS_FLAT_HANDOFF := $(foreach corner,slow fast,$(VIEWS_CHECK)/flat_handoff_$(corner).tsv)

views-flat: $(VIEWS_FLAT_SIGNOFF) $(VIEWS_FLAT_HANDOFF)

define flat_timing
	mkdir -p $(VIEWS_CHECK)
	VIEW_SIGNOFF=$(VIEWS_SIGNOFF) VIEW_FRAME=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(HANDOFF)/eqic_$(2).spef \
	VIEW_REPORT=$@.part openroad -no_init -no_splash -threads 4 -exit checks/views_flat.tcl > $(VIEWS_CHECK)/flat_$(1)_$(2).log 2>&1 \
		|| { tail $(VIEWS_CHECK)/flat_$(1)_$(2).log; exit 1; }
	mv $@.part $@
endef

$(VIEWS_FLAT_SIGNOFF): $(VIEWS_CHECK)/flat_%.tsv: $(call SIGNOFF_TABLE,slow_1p08V_125C) checks/views_flat.tcl checks/views_ports.tcl
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(VIEWS_FLAT_HANDOFF): $(VIEWS_CHECK)/flat_handoff_%.tsv: $(HANDOFF)/eqic_%.spef $(call SIGNOFF_TABLE,slow_1p08V_125C) \
		checks/views_flat.tcl checks/views_ports.tcl
	$(call flat_timing,handoff,$*)

check-views: views-flat
	test -f $(HANDOFF)/eqic_fast.lib || { echo "no views in $(HANDOFF): run make handoff first"; exit 1; }
	python3 checks/views.py chip $(HANDOFF)/eqic.v $(VIEWS_CHECK)/eqic_chip.v
	VIEW_LEF=$(HANDOFF)/eqic.lef VIEW_REPORT=$(VIEWS_CHECK)/abstract.tsv \
		$(PNR_RUN) checks/views_lef.tcl > $(VIEWS_CHECK)/abstract.log 2>&1 \
		|| { tail $(VIEWS_CHECK)/abstract.log; exit 1; }
	status=0; \
	python3 checks/views.py abstract $(VIEWS_CHECK)/abstract.tsv $(RELEASE_RESULTS)/6_final.def || status=1; \
	for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; \
		VIEW_CORNER=$$corner VIEW_LEF=$(HANDOFF)/eqic.lef VIEW_LIB=$(HANDOFF)/eqic_$$corner.lib \
		VIEW_CHIP=$(VIEWS_CHECK)/eqic_chip.v VIEW_REPORT=$(VIEWS_CHECK)/view_ports_$$corner.tsv \
			openroad -no_init -no_splash -threads 4 -exit checks/views_liberty.tcl \
			> $(VIEWS_CHECK)/view_$$corner.log 2>&1 || { tail $(VIEWS_CHECK)/view_$$corner.log; exit 1; }; \
		python3 checks/views.py timing --corner $$corner --tolerance-ps $(VIEWS_PS) \
			--signoff $(VIEWS_SIGNOFF)/timing/func/$${pair#*:}/sta.tsv \
			--flat-signoff $(VIEWS_CHECK)/flat_signoff_$$corner.tsv --flat-ports $(VIEWS_CHECK)/flat_ports_$$corner.tsv \
			--flat-handoff $(VIEWS_CHECK)/flat_handoff_$$corner.tsv --view-ports $(VIEWS_CHECK)/view_ports_$$corner.tsv \
			|| status=1; \
	done; \
	exit $$status

# The check must fail on an abstract with a pin on the wrong layer and a
# layer left open, on a slow view with one input's setup 50 ps late and
# another with it 50 ps early, naming the first pessimistic and the second
# optimistic, and on a sign-off table with one slack 5 ps off
VIEWS_BAD := $(VIEWS_CHECK)/bad

check-views-bad: views-flat
	test -f $(HANDOFF)/eqic_slow.lib || { echo "no views in $(HANDOFF): run make handoff first"; exit 1; }
	mkdir -p $(VIEWS_BAD)
	python3 checks/views.py chip $(HANDOFF)/eqic.v $(VIEWS_CHECK)/eqic_chip.v
	python3 checks/bad_views.py lef $(HANDOFF)/eqic.lef clk Metal2 TopMetal1 $(VIEWS_BAD)/eqic.lef
	VIEW_LEF=$(VIEWS_BAD)/eqic.lef VIEW_REPORT=$(VIEWS_BAD)/abstract.tsv \
		$(PNR_RUN) checks/views_lef.tcl > $(VIEWS_BAD)/abstract.log 2>&1 \
		|| { tail $(VIEWS_BAD)/abstract.log; exit 1; }
	if python3 checks/views.py abstract $(VIEWS_BAD)/abstract.tsv $(RELEASE_RESULTS)/6_final.def \
		> $(VIEWS_BAD)/abstract.txt; then echo "the view check passed a broken abstract"; exit 1; fi
	grep "FAIL  signal pins" $(VIEWS_BAD)/abstract.txt | grep -q "clk has no Metal3 shape"
	grep -q "FAIL  obstructions on every layer in use" $(VIEWS_BAD)/abstract.txt
	python3 checks/bad_views.py liberty $(HANDOFF)/eqic_slow.lib "s_samp_data[5]" 0.05 $(VIEWS_BAD)/eqic_slow.lib
	VIEW_CORNER=slow VIEW_LEF=$(HANDOFF)/eqic.lef VIEW_LIB=$(VIEWS_BAD)/eqic_slow.lib \
	VIEW_CHIP=$(VIEWS_CHECK)/eqic_chip.v VIEW_REPORT=$(VIEWS_BAD)/view_ports_slow.tsv \
		openroad -no_init -no_splash -threads 4 -exit checks/views_liberty.tcl \
		> $(VIEWS_BAD)/view_slow.log 2>&1 || { tail $(VIEWS_BAD)/view_slow.log; exit 1; }
	if python3 checks/views.py timing --corner slow --tolerance-ps $(VIEWS_PS) \
		--signoff $(call SIGNOFF_TABLE,slow_1p08V_125C) \
		--flat-signoff $(VIEWS_CHECK)/flat_signoff_slow.tsv --flat-ports $(VIEWS_CHECK)/flat_ports_slow.tsv \
		--flat-handoff $(VIEWS_CHECK)/flat_handoff_slow.tsv --view-ports $(VIEWS_BAD)/view_ports_slow.tsv \
		> $(VIEWS_BAD)/timing.txt; then \
		echo "the view check passed a broken Liberty"; exit 1; fi
	grep -q "over  s_samp_data\[5\] *clk *setup .* pessimistic " $(VIEWS_BAD)/timing.txt
	python3 checks/bad_views.py liberty $(HANDOFF)/eqic_slow.lib "s_samp_data[5]" -0.05 $(VIEWS_BAD)/eqic_slow_early.lib
	VIEW_CORNER=slow VIEW_LEF=$(HANDOFF)/eqic.lef VIEW_LIB=$(VIEWS_BAD)/eqic_slow_early.lib \
	VIEW_CHIP=$(VIEWS_CHECK)/eqic_chip.v VIEW_REPORT=$(VIEWS_BAD)/view_ports_slow_early.tsv \
		openroad -no_init -no_splash -threads 4 -exit checks/views_liberty.tcl \
		> $(VIEWS_BAD)/view_slow_early.log 2>&1 || { tail $(VIEWS_BAD)/view_slow_early.log; exit 1; }
	if python3 checks/views.py timing --corner slow --tolerance-ps $(VIEWS_PS) \
		--signoff $(call SIGNOFF_TABLE,slow_1p08V_125C) \
		--flat-signoff $(VIEWS_CHECK)/flat_signoff_slow.tsv --flat-ports $(VIEWS_CHECK)/flat_ports_slow.tsv \
		--flat-handoff $(VIEWS_CHECK)/flat_handoff_slow.tsv --view-ports $(VIEWS_BAD)/view_ports_slow_early.tsv \
		> $(VIEWS_BAD)/timing_early.txt; then \
		echo "the view check passed an optimistic Liberty"; exit 1; fi
	grep -q "over  s_samp_data\[5\] *clk *setup .* optimistic " $(VIEWS_BAD)/timing_early.txt
	python3 checks/bad_views.py signoff $(call SIGNOFF_TABLE,slow_1p08V_125C) m_sym_valid 0.005 $(VIEWS_BAD)/sta.tsv
	if python3 checks/views.py timing --corner slow --tolerance-ps $(VIEWS_PS) --signoff $(VIEWS_BAD)/sta.tsv \
		--flat-signoff $(VIEWS_CHECK)/flat_signoff_slow.tsv --flat-ports $(VIEWS_CHECK)/flat_ports_slow.tsv \
		--flat-handoff $(VIEWS_CHECK)/flat_handoff_slow.tsv --view-ports $(VIEWS_BAD)/view_ports_slow.tsv \
		> $(VIEWS_BAD)/anchor.txt; then echo "the view check passed a flat timing unlike sign-off"; exit 1; fi
	grep -q "FAIL  slow flat timing equals sign-off" $(VIEWS_BAD)/anchor.txt
	echo "the view check caught the broken abstract, the late and the early Liberty and the broken sign-off table"

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
# Every stage from synthesis to the GDS of the ECO stage, then the whole
# sign-off run on it. The own checks run in a make of their own, so that
# they find the final netlist and database that the stages above have just
# written. The equivalence of the placed netlist with the RTL runs as in
# CI; sign-off's own equivalence check covers the final netlist.
signoff: eco
	status=0; \
	signoff run signoff/eqic.toml -D build=$(BUILD) -D variant=eco || status=1; \
	$(MAKE) --no-print-directory check-own check-gates check-own-bad check-gates-bad BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory equiv-placed BUILD=$(BUILD) || status=1; \
	exit $$status

# Checksums of the release files, so that a rebuild can be compared with a
# release file by file. The GDS holds the dates it was written, so its
# digest is taken with them set to zero. START_SUMS holds those of the
# routed design after its ECO, from which a metal-only change starts.
SUMS       := $(BUILD)/release.sha256
START_SUMS := $(BUILD)/start.sha256

define checksums
	cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(1)) $(patsubst $(BUILD)/%,%,$(2))/6_final.v \
		$(patsubst $(BUILD)/%,%,$(2))/6_final.def > $(notdir $(3))
	python3 flow/gds_digest.py $(2)/6_final.gds | sed 's|$(2)/||' >> $(3)
	cat $(3)
endef

sums: release-layout $(RELEASE_SYNTH)
	$(call checksums,$(RELEASE_SYNTH),$(RELEASE_RESULTS),$(SUMS))

start-sums: eco
	$(call checksums,$(SYNTH_DIR)/eqic.v,$(ECO_RESULTS),$(START_SUMS))

# A DEF and a netlist of every stage, for tools that read no database of
# the layout tool
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
         3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

defs: place
	for stage in $(STAGES); do \
		LAYOUT_STAGE=$(RESULTS)/$$stage $(PNR_RUN) flow/write_def.tcl > $(LOGS)/def_$$stage.log 2>&1 \
			|| { tail $(LOGS)/def_$$stage.log; exit 1; }; \
	done
	cp $(RESULTS)/3_5_place_dp.v $(BUILD)/placed.v

$(BUILD)/placed.v: defs

#------------------------------------------------------------------------------
# Checks of the placed design
#------------------------------------------------------------------------------
PLACED  := $(RESULTS)/3_5_place_dp
CHECKS  := $(BUILD)/checks

timing: defs
	mkdir -p $(CHECKS)
	for mode in func shift; do \
		LAYOUT_STAGE=$(PLACED) CHECK_MODE=$$mode REPORT_DIR=$(CHECKS) \
			$(PNR_RUN) flow/report_placed.tcl > $(CHECKS)/check_$$mode.log 2>&1; \
		status=$$?; grep "^check:" $(CHECKS)/check_$$mode.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: defs $(SYNTH_DIR)/cell_count.txt
	python3 flow/check_floorplan.py --def $(PLACED).def --config flow/config.mk \
		--cells $(SYNTH_DIR)/cell_count.txt

# Global route of the placed design, for its overflow
congestion: defs
	mkdir -p $(CHECKS)
	LAYOUT_STAGE=$(PLACED) REPORT_DIR=$(CHECKS) $(PNR_RUN) flow/route_estimate.tcl > $(CHECKS)/route_estimate.log 2>&1 \
		|| { tail $(CHECKS)/route_estimate.log; exit 1; }

# The floorplan check must fail on a copy with two pins swapped and a
# macro turned over
check-floorplan-bad: defs $(SYNTH_DIR)/cell_count.txt
	python3 flow/bad_floorplan.py $(PLACED).def $(CHECKS)/bad_floorplan.def
	if python3 flow/check_floorplan.py --def $(CHECKS)/bad_floorplan.def --config flow/config.mk \
		--cells $(SYNTH_DIR)/cell_count.txt > $(CHECKS)/bad_floorplan.log; then \
		echo "the floorplan check passed a broken floorplan"; exit 1; fi
	grep -q "FAIL  north pins in receive spine order" $(CHECKS)/bad_floorplan.log
	grep -q "FAIL  g_tap\[2\].u_tap_memory orientation" $(CHECKS)/bad_floorplan.log
	echo "the floorplan check caught both faults"

check-slices: defs
	python3 flow/check_slices.py $(RESULTS)/slices.tsv $(PLACED).def

# Spare group table of the integration notes, from the final DEF. RUN names
# the run that made it.
spare-table:
	test -f $(FINAL_DEF) || { echo "no final DEF $(FINAL_DEF)"; exit 1; }
	python3 flow/spare_table.py --def $(FINAL_DEF) --record $(RESULTS)/spares.tsv --doc doc/integration.rst \
		--run $(if $(RUN),$(RUN),$(error name the run with RUN=))

# Spare cells against the record of the spare script, on the placed DEF
# unless SPARES_DEF names the DEF of a later stage
SPARES_DEF ?= $(PLACED).def

check-spares: defs
	python3 flow/check_spares.py --def $(SPARES_DEF) --record $(RESULTS)/spares.tsv --slices $(RESULTS)/slices.tsv

# The spare check must fail on a copy with one spare on a slice column, one
# loose, one removed and one driving a net
check-spares-bad: defs
	mkdir -p $(CHECKS)
	python3 flow/bad_spares.py $(PLACED).def $(RESULTS)/slices.tsv $(CHECKS)/bad_spares.def
	if python3 flow/check_spares.py --def $(CHECKS)/bad_spares.def --record $(RESULTS)/spares.tsv \
		--slices $(RESULTS)/slices.tsv > $(CHECKS)/bad_spares.log; then \
		echo "the spare check passed broken spares"; exit 1; fi
	grep -q "FAIL  spare cells in the layout" $(CHECKS)/bad_spares.log
	grep -q "FAIL  spare cells of the same cell at their recorded place" $(CHECKS)/bad_spares.log
	grep -q "FAIL  spare cells held in place" $(CHECKS)/bad_spares.log
	grep -q "FAIL  spare cells .* clear of the slice columns" $(CHECKS)/bad_spares.log
	grep -q "FAIL  spare outputs open" $(CHECKS)/bad_spares.log
	echo "the spare check caught all four faults"

early: defs
	signoff run signoff/eqic.toml --early $(PLACED).def

ci-flow: synth timing reset-crossings check-floorplan check-floorplan-bad check-slices check-spares check-spares-bad \
         congestion early equiv-placed

# Reset-domain crossings of the synthesized netlist
reset-crossings: synth
	$(MAKE) check-reset-crossings CHECK_NETLIST=$(SYNTH_DIR)/eqic.v

test: test-model test-units test-signoff ci-flow

# Model and schedule tables
test-model:
	python3 -m pytest tests/model -q
	python3 scripts/frame_schedule.py --check

# Unit testbenches of the RTL in the four-state simulator, and the SRAM
# models against the kit's in Verilator
test-units:
	python3 tests/unit/control_run.py --build build/unit/control --threads 4 --simulator four-state
	python3 tests/unit/stream_run.py --build build/unit/stream --threads 4 --simulator four-state
	python3 tests/unit/core_run.py --build build/unit/core --threads 4 --simulator four-state all
	python3 tests/unit/core_run.py --build build/unit/core --threads 4 --simulator four-state --jobs 2 phases
	python3 tests/unit/sram_run.py --build build/unit/sram --threads 4

# Sign-off checks that need only the sources
SIGNOFF_CI_OUT := build/signoff-ci

test-signoff:
	signoff run signoff/eqic.toml -j 12 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)

clean-flow:
	rm -rf $(BUILD)

#------------------------------------------------------------------------------
# Worst setup paths of each saved stage
#------------------------------------------------------------------------------
# Each stage is timed as the flow times it there: on placement estimates
# before and after the tree, on global routes, and on the routed
# extraction of each corner before and after the ECO. STAGE_RC names
# another layer RC file to time the stages with (the platform's, say).
PATHS_DIR := $(BUILD)/paths
STAGE_RC  ?= $(CURDIR)/flow/rc_corners.tcl
PATH_STAGES = place:base/3_place:placement:0 cts:base/4_cts:placement:1 \
              grt:base/5_1_grt:global_route:1 routed:base/6_final:extract:1 \
              eco:eco/6_final:extract:1

stage-paths: $(RULES)
	mkdir -p $(PATHS_DIR)
	for entry in $(PATH_STAGES); do \
		set -- $$(echo $$entry | tr : ' '); label=$$1; stage=$$2; wires=$$3; tree=$$4; \
		$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/stage_paths.tcl RUN_LOG_NAME_STEM=paths_$$label \
			LAYER_PARASITICS_FILE=$(STAGE_RC) \
			LAYOUT_STAGE=$(CURDIR)/$(BUILD)/results/ihp-sg13g2/eqic/$$stage STAGE_WIRES=$$wires \
			STAGE_TREE=$$tree STAGE_SDC=$(CURDIR)/constraints/flow.sdc \
			STAGE_OUT=$(CURDIR)/$(PATHS_DIR)/$$label.txt > $(PATHS_DIR)/$$label.log 2>&1 \
			|| { tail $(PATHS_DIR)/$$label.log; exit 1; }; \
	done
	python3 flow/stage_table.py $(foreach s,$(PATH_STAGES),$(PATHS_DIR)/$(word 1,$(subst :, ,$(s))).txt)

#------------------------------------------------------------------------------
# Account of the added cells, hold, clock tree, overflow and power
#------------------------------------------------------------------------------
# Counts a built layout (BUILD) by cause. The tables of each stage are
# written into ACCOUNT_DIR, never into BUILD, so that any build folder can
# be read. ACCOUNT_BEFORE names an earlier build whose clk tree is set
# against this one, and ACCOUNT_SIGNOFF the sign-off run folder whose power
# check gives the activity and the figure of each instance.
ACCOUNT_DIR     ?= build/account
ACCOUNT_BEFORE  ?=
ACCOUNT_SIGNOFF ?= build/signoff/eqic
ACCOUNT_RUN     ?= $(BUILD)
ACCOUNT_BEFORE_RUN ?= $(ACCOUNT_BEFORE)
ACCOUNT_SOURCE   = $(abspath $(BUILD))/results/ihp-sg13g2/eqic
ACCOUNT_STAGES   = place:base/3_place cts:base/4_cts grt:base/5_1_grt route:base/5_route \
                   routed:base/6_final eco:eco/6_final
ACCOUNT_LAYOUT   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ACCOUNT_DIR))/work \
                   OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=4 STAGE_SDC=$(CURDIR)/constraints/flow.sdc run \
                   RUN_SCRIPT=$(CURDIR)/flow/account_timing.tcl

account:
	mkdir -p $(ACCOUNT_DIR)
	for entry in $(ACCOUNT_STAGES); do \
		set -- $$(echo $$entry | tr : ' '); \
		LAYOUT_STAGE=$(ACCOUNT_SOURCE)/$$2 ACCOUNT_OUT=$(ACCOUNT_DIR)/$$1.tsv ACCOUNT_NETS=1 \
			$(PNR_RUN) flow/account_cells.tcl > $(ACCOUNT_DIR)/cells_$$1.log 2>&1 \
			|| { tail $(ACCOUNT_DIR)/cells_$$1.log; exit 1; }; \
	done
	for corner in slow fast; do \
		$(ACCOUNT_LAYOUT) CORNERS=$$corner RUN_LOG_NAME_STEM=timing_$$corner \
			LAYOUT_STAGE=$(ACCOUNT_SOURCE)/eco/6_final ACCOUNT_OUT=$(abspath $(ACCOUNT_DIR))/eco \
			> $(ACCOUNT_DIR)/timing_$$corner.log 2>&1 || { tail $(ACCOUNT_DIR)/timing_$$corner.log; exit 1; }; \
	done
	$(if $(ACCOUNT_BEFORE),$(ACCOUNT_LAYOUT) CORNERS=slow RUN_LOG_NAME_STEM=before_slow ACCOUNT_HOLD=0 \
		LAYOUT_STAGE=$(abspath $(ACCOUNT_BEFORE))/results/ihp-sg13g2/eqic/eco/6_final \
		ACCOUNT_OUT=$(abspath $(ACCOUNT_DIR))/before > $(ACCOUNT_DIR)/before_slow.log 2>&1 \
		|| { tail $(ACCOUNT_DIR)/before_slow.log; exit 1; })
	python3 flow/account.py --tables $(ACCOUNT_DIR) --run "$(ACCOUNT_RUN)" \
		--slices $(ACCOUNT_SOURCE)/base/slices.tsv \
		--congestion $(abspath $(BUILD))/reports/ihp-sg13g2/eqic/base/congestion.rpt \
		$(if $(ACCOUNT_BEFORE),--before $(ACCOUNT_DIR)/before --before-run "$(ACCOUNT_BEFORE_RUN)") \
		--signoff $(ACCOUNT_SIGNOFF)

#------------------------------------------------------------------------------
# SRAM clock advance
#------------------------------------------------------------------------------
# Mean clock arrival at the SRAM clock pins against the flops of clk, and
# the worst slack at each kind of SRAM pin, one corner a session on the
# ECO's extraction of that corner
sram-timing:
	mkdir -p $(BUILD)/sram_timing
	for corner in slow fast; do \
		$(ACCOUNT_LAYOUT:flow/account_timing.tcl=flow/sram_pins.tcl) CORNERS=$$corner \
			WORK_HOME=$(abspath $(BUILD))/sram_timing/work RUN_LOG_NAME_STEM=sram_$$corner \
			LAYOUT_STAGE=$(abspath $(ECO_RESULTS))/6_final > $(BUILD)/sram_timing/$$corner.log 2>&1 \
			|| { tail $(BUILD)/sram_timing/$$corner.log; exit 1; }; \
		grep '^sram ' $(BUILD)/sram_timing/$$corner.log; \
	done

#------------------------------------------------------------------------------
# Decoupling
#------------------------------------------------------------------------------
# Idle capacitance of every cell by the kit's device models, the decap cells
# of the final DEF, and the charge after a clk edge from the power check of
# a sign-off run (DECOUPLING_SIGNOFF, that of make signoff unless named)
DECOUPLING_SIGNOFF ?= build/signoff/eqic

decoupling:
	python3 flow/decoupling.py --def $(ECO_RESULTS)/6_final.def --signoff $(DECOUPLING_SIGNOFF) \
		--work $(BUILD)/decoupling

#------------------------------------------------------------------------------
# Pictures
#------------------------------------------------------------------------------
# The pictures read a DEF, the final one unless PICTURE_DEF names another,
# and PICTURE_TITLE heads them
.PHONY: layout-picture congestion-picture

PICTURE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
PICTURE_DEF  ?= $(RESULTS)/6_final.def

layout-picture: PICTURE_PNG   ?= $(BUILD)/layout.png
layout-picture: PICTURE_TITLE ?= EQIC $(notdir $(PICTURE_DEF))
layout-picture:
	python3 flow/layout_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
		--title "$(PICTURE_TITLE)" --png $(PICTURE_PNG) $(if $(PICTURE_GATES),--gates)

# The report of the fifth extra iteration of the global route is drawn
# faintly under the final one. CONGESTION_EARLIER= leaves it out.
CONGESTION_RPT     ?= $(REPORTS)/congestion.rpt
CONGESTION_EARLIER ?= $(REPORTS)/congestion-5.rpt

congestion-picture: PICTURE_PNG   ?= $(BUILD)/congestion.png
congestion-picture: PICTURE_TITLE ?= EQIC global route overflow
congestion-picture:
	python3 flow/congestion_picture.py --report $(CONGESTION_RPT) \
		$(if $(CONGESTION_EARLIER),--earlier $(CONGESTION_EARLIER)) --def $(PICTURE_DEF) \
		$(addprefix --lef ,$(PICTURE_LEFS)) --title "$(PICTURE_TITLE)" --png $(PICTURE_PNG)

# Placed design
picture: defs
	$(MAKE) --no-print-directory layout-picture PICTURE_DEF=$(PLACED).def PICTURE_PNG=$(BUILD)/placed.png

#------------------------------------------------------------------------------
# Release 1.3
#------------------------------------------------------------------------------
include eco/eco.mk
