#==============================================================================
# eco.mk : metal-only change on the routed database of the release
#==============================================================================
# Release 1.3 drew its change this way on the database of release 1.2; its
# patches and connection list stay in that release's commit. A new change
# names its connection list (ECO_PATCH, rows as eco/apply_patch.py reads
# them) and the digests of the release that it starts from (ECO_START_SUMS,
# written by make sums at that release).

ECO_START_SUMS ?=
# The bad inputs of the patch count and the patch slack name cells of the
# patch: a long wire's spare buffer with its net and a spare NOR2 of the
# same group to move it onto, and a spare flop with a hold path
ECO_BAD_BUF   ?=
ECO_BAD_NET   ?=
ECO_BAD_NOR   ?=
ECO_BAD_FLOP  ?=
ECO_NEED_PATCH = test -n "$(ECO_PATCH)" -a -f "$(ECO_PATCH)" || { echo "FAIL name the connection list with ECO_PATCH="; exit 1; }

#------------------------------------------------------------------------------
# Start: the release database, rebuilt
#------------------------------------------------------------------------------
# The patch is drawn only on a database equal to the release's, file by
# file, as its release record gives them
.PHONY: eco-start metal

eco-start: start-sums
	test -n "$(ECO_START_SUMS)" -a -f "$(ECO_START_SUMS)" || { echo "FAIL name the release digests with ECO_START_SUMS="; exit 1; }
	diff $(ECO_START_SUMS) $(START_SUMS) || { echo "FAIL the rebuilt start differs from the release"; exit 1; }
	echo "PASS the rebuilt start equals the release"

#------------------------------------------------------------------------------
# Metal-only layout stage
#------------------------------------------------------------------------------
# The patch rows of ECO_PATCH are drawn on the routed release
# database in a flow variant of its own, from which the final reports and
# the GDS are written as for the base layout
METAL_RESULTS := $(BUILD)/results/ihp-sg13g2/eqic/metal
METAL_LAYOUT   = $(LAYOUT) FLOW_VARIANT=metal ECO_START=$(CURDIR)/$(ECO_RESULTS) ECO_PATCH=$(abspath $(ECO_PATCH))

metal: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(ECO_PATCH) eco/metal.tcl $(RULES)
	$(ECO_NEED_PATCH)
	$(MAKE) --no-print-directory eco-start
	rm -rf $(METAL_RESULTS) $(BUILD)/logs/ihp-sg13g2/eqic/metal $(BUILD)/reports/ihp-sg13g2/eqic/metal
	mkdir -p $(METAL_RESULTS) $(BUILD)/logs/ihp-sg13g2/eqic/metal $(BUILD)/reports/ihp-sg13g2/eqic/metal
	$(METAL_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=6_0_metal
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_LAYOUT) do-6_report do-gds

#------------------------------------------------------------------------------
# Own checks of a metal-only change
#------------------------------------------------------------------------------
# The frozen checks run on the patched layout where they can judge it. The
# scan and spare checks of eco/checks.mk stand in for the frozen ones,
# which follow no scan multiplexer and take every spare for unused; the
# patch count holds every long wire of the patch to a spare driver.
ECO_NETLIST ?= $(METAL_RESULTS)/6_final.v
ECO_DEF     ?= $(METAL_RESULTS)/6_final.def
ECO_ODB     ?= $(METAL_RESULTS)/6_final.odb

include eco/checks.mk

.PHONY: eco-check-own eco-check-own-bad eco-check-patch eco-check-patch-bad eco-check-slack eco-check-slack-bad eco-check-reset-x eco-check-update-loop

eco-check-own: eco-check-patch eco-check-slack eco-check-scan eco-check-spares eco-check-reset-x eco-check-update-loop
	$(MAKE) --no-print-directory check-skew CLOCK_DB=$(ECO_ODB)
	$(MAKE) --no-print-directory check-slices-final FINAL_DEF=$(ECO_DEF)
	$(MAKE) --no-print-directory check-reset-crossings CHECK_NETLIST=$(ECO_NETLIST)

eco-check-own-bad: eco-check-patch-bad eco-check-slack-bad eco-check-scan-bad eco-check-spares-bad
	$(MAKE) --no-print-directory check-own-bad-skew CLOCK_DB=$(ECO_ODB)
	$(MAKE) --no-print-directory check-own-bad-reset-crossings CHECK_NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory check-own-bad-update-loop
	mkdir -p $(ECO_BAD_DIR)
	python3 tests/checks/bad_rtl.py design.json $(ECO_BAD_DIR)/rtl_lost_reset
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/rtl_lost_reset.log "X at cycle [0-9]+: s_samp_ready" -- \
		python3 checks/reset_x.py --design $(ECO_BAD_DIR)/rtl_lost_reset/design.json $(MODEL_ARGS) \
		--simulator $(CHECK_SIM) --build $(ECO_BAD_DIR)/reset_x
	@echo "PASS every own check of the metal-only change failed on its bad input"

# Patch count against the start database
eco-check-patch:
	python3 eco/count_patch.py --patch $(ECO_PATCH) --def $(ECO_BASE_DEF)

# A long wire of the patch moved onto a spare NOR2 must fail
eco-check-patch-bad:
	mkdir -p $(ECO_BAD_DIR)
	sed -e 's/^$(ECO_BAD_BUF) \( *\)X \( *\)$(ECO_BAD_NET)/$(ECO_BAD_NOR)\1Y \2$(ECO_BAD_NET)/' $(ECO_PATCH) > $(ECO_BAD_DIR)/patch_long_nor.tsv
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/patch_long_nor.log \
		"$(ECO_BAD_NET) .* $(ECO_BAD_NOR)/Y  long wire without a spare buffer" -- \
		python3 eco/count_patch.py --patch $(ECO_BAD_DIR)/patch_long_nor.tsv --def $(ECO_BASE_DEF)

# Four-state reset run of the patched copy's RTL and of the patched netlist
eco-check-reset-x:
	python3 checks/reset_x.py --design design.json $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--build $(ECO_CHECK_DIR)/reset_x_rtl
	python3 checks/reset_x.py $(ECO_NETLIST) $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--build $(ECO_CHECK_DIR)/reset_x_netlist

# Update loop of every frame on the patched copy's RTL
eco-check-update-loop:
	python3 checks/update_loop.py --design design.json $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--lanes 5 --lanes 6 --lanes 7 --build $(ECO_CHECK_DIR)/update_loop

# Sign-off slack of the paths of the patch, from the tables of the sign-off
# run of the change (ECO_SIGNOFF), held to the hold margin of the flow
ECO_SIGNOFF ?= build/signoff/eqic-metal

eco-check-slack:
	python3 eco/patch_slack.py --signoff $(ECO_SIGNOFF) --patch $(ECO_PATCH)

# A hold slack of the patch lowered below the margin in a copy of the tables
eco-check-slack-bad:
	rm -rf $(ECO_BAD_DIR)/slack && mkdir -p $(ECO_BAD_DIR)/slack/timing/func/fast_1p32V_m40C
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$3 == "hold" && $$6 ~ /^$(ECO_BAD_FLOP)\// && !done { $$5 = "0.050"; done = 1 } { print }' \
		$(ECO_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv > $(ECO_BAD_DIR)/slack/timing/func/fast_1p32V_m40C/sta.tsv
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/slack.log "hold +0.050  $(ECO_BAD_FLOP)/D .* below the 0.100 ns margin" -- \
		python3 eco/patch_slack.py --signoff $(ECO_BAD_DIR)/slack --patch $(ECO_PATCH)
#------------------------------------------------------------------------------
# Picture of the patch
#------------------------------------------------------------------------------
# The patched final DEF drawn as the layout picture, with the patch's wires
# and used spare cells on top. PICTURE_BEFORE= leaves out the new branches
# of the release's nets that the patch reuses.
.PHONY: patch-picture spare-use-table

patch-picture: PICTURE_DEF     = $(METAL_RESULTS)/6_final.def
patch-picture: PICTURE_BEFORE ?= $(ECO_BASE_DEF)
patch-picture: PICTURE_PNG    ?= $(BUILD)/patch.png
patch-picture: PICTURE_TITLE  ?= EQIC metal-only patch
patch-picture:
	python3 eco/patch_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
		--patch $(ECO_PATCH) $(if $(PICTURE_BEFORE),--before $(PICTURE_BEFORE)) \
		--title "$(PICTURE_TITLE)" --png $(PICTURE_PNG)

# Spare use table of the integration notes (section 8.2). RUN names the
# run whose start DEF counts.
spare-use-table:
	python3 eco/count_patch.py --patch $(ECO_PATCH) --def $(ECO_BASE_DEF) --doc doc/integration.rst \
		--run $(if $(RUN),$(RUN),$(error name the run with RUN=))

#------------------------------------------------------------------------------
# Records of the metal-only stage
#------------------------------------------------------------------------------
# Layer by layer comparison of the patched GDS with that of the release,
# and global route overflow of both, each routed again from scratch with the
# flow's layer settings so that they are measured alike
.PHONY: mask-diff route-overflow

ECO_MEASURE := $(BUILD)/eco_measure

mask-diff: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_MEASURE)
	python3 eco/mask_diff.py $(ECO_RESULTS)/6_final.gds $(METAL_RESULTS)/6_final.gds \
		--lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 4 > $(ECO_MEASURE)/mask_diff.txt \
		|| { cat $(ECO_MEASURE)/mask_diff.txt; exit 1; }
	cat $(ECO_MEASURE)/mask_diff.txt

route-overflow: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(ECO_MEASURE)
	for side in start metal; do \
		if [ $$side = start ]; then db=$(ECO_RESULTS)/6_final.odb; else db=$(METAL_RESULTS)/6_final.odb; fi; \
		ROUTE_DB=$$db ROUTE_REPORT=$(ECO_MEASURE)/congestion_$$side.rpt FLOW_DIR=$(CURDIR)/flow \
			$(PNR_RUN) eco/route_overflow.tcl > $(ECO_MEASURE)/route_overflow_$$side.log 2>&1 \
			|| { tail -20 $(ECO_MEASURE)/route_overflow_$$side.log; exit 1; }; \
		grep -q "^Total" $(ECO_MEASURE)/route_overflow_$$side.log \
			|| { echo "no overflow table in route_overflow_$$side.log"; exit 1; }; \
		echo "$$side: `grep '^Total' $(ECO_MEASURE)/route_overflow_$$side.log`"; \
	done
