#==============================================================================
# checks.mk : own checks beside sign-off, with their bad inputs
#==============================================================================

# SIM_RUN, from the tool include, is the simulator command. The scripts
# append a command file of sources, defines and libraries after -f.

CHECK_DIR    := build/own_checks
BAD_DIR      := $(CHECK_DIR)/bad
FINAL_DIRS    = $(BUILD)/results/ihp-sg13g2/eqic/eco $(RESULTS)

# Cells from the kit, SRAMs from the testbench's own models, which also
# report accesses that the datasheets forbid. The scripts run in their build
# folders, so the paths are absolute.
KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS   := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
                $(CURDIR)/tb/sram_model_pkg.sv $(CURDIR)/tb/sram_models.sv
MODEL_ARGS    = $(foreach model,$(SIM_MODELS),--model $(model)) --define FUNCTIONAL

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
# The newest layout stands in by default: the final netlist once the layout
# is finished (the ECO variant first), else the placed one
CHECK_NETLIST ?= $(firstword $(wildcard $(addsuffix /6_final.v,$(FINAL_DIRS))) $(BUILD)/placed.v)
CLOCK_DB      ?= $(firstword $(wildcard $(addsuffix /6_final.odb,$(FINAL_DIRS))) $(RESULTS)/4_cts.odb)
FINAL_DEF     ?= $(firstword $(wildcard $(addsuffix /6_final.def,$(FINAL_DIRS))) $(RESULTS)/6_final.def)
CLOCK_SPEF    ?=

CHECK_SIM = $(if $(SIM_RUN),"$(SIM_RUN)",$(error SIM_RUN, the simulator command, is not set))

.PHONY: check-own check-scan check-reset-x check-update-loop check-skew check-slices-final check-spares-final \
        check-reset-crossings check-own-bad check-own-bad-scan check-own-bad-reset-x \
        check-own-bad-update-loop check-own-bad-skew check-own-bad-reset-crossings

check-own: check-scan check-reset-x check-update-loop check-skew check-slices-final check-spares-final check-reset-crossings

#------------------------------------------------------------------------------
# Scan shift through every chain
#------------------------------------------------------------------------------
check-scan:
	python3 checks/scan_chains.py $(CHECK_NETLIST) $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
		$(foreach model,$(SIM_MODELS),--model $(model)) --simulator $(CHECK_SIM) --build $(CHECK_DIR)/scan

#------------------------------------------------------------------------------
# Four-state reset run, RTL and netlist
#------------------------------------------------------------------------------
check-reset-x:
	python3 checks/reset_x.py --design design.json $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--build $(CHECK_DIR)/reset_x_rtl
	python3 checks/reset_x.py $(CHECK_NETLIST) $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--build $(CHECK_DIR)/reset_x_netlist

#------------------------------------------------------------------------------
# Update loop of every frame
#------------------------------------------------------------------------------
check-update-loop:
	python3 checks/update_loop.py --design design.json $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--lanes 5 --lanes 6 --lanes 7 --build $(CHECK_DIR)/update_loop

#------------------------------------------------------------------------------
# Clock trees at both corners
#------------------------------------------------------------------------------
# The timer's session prints its own lines ahead of the report, which starts
# at the corner line
check-skew:
	mkdir -p $(CHECK_DIR)/skew
	status=0; \
	for corner in slow fast; do \
		CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
			$(PNR_RUN) checks/clock_skew.tcl > $(CHECK_DIR)/skew/$$corner.log 2>&1 || status=1; \
		grep -q "^corner " $(CHECK_DIR)/skew/$$corner.log || { tail -5 $(CHECK_DIR)/skew/$$corner.log; status=1; }; \
		sed -n '/^corner /,$$p' $(CHECK_DIR)/skew/$$corner.log | grep -v "^\[INFO"; \
	done; \
	exit $$status

#------------------------------------------------------------------------------
# Slice placement of the final layout
#------------------------------------------------------------------------------
check-slices-final:
	test -f $(FINAL_DEF) || { echo "FAIL no final DEF $(FINAL_DEF)"; exit 1; }
	python3 flow/check_slices.py $(RESULTS)/slices.tsv $(FINAL_DEF)

# Spare cells of the final layout: none moved, removed or connected
check-spares-final:
	test -f $(FINAL_DEF) || { echo "FAIL no final DEF $(FINAL_DEF)"; exit 1; }
	python3 flow/check_spares.py --def $(FINAL_DEF) --record $(RESULTS)/spares.tsv --slices $(RESULTS)/slices.tsv

#------------------------------------------------------------------------------
# Reset-domain crossings in functional mode
#------------------------------------------------------------------------------
# The tap memories are cleared and the chip buffers flushed after every
# datapath reset, so a clear that reaches their inputs writes nothing
# that is read later
RESET_CROSSING_ARGS = $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --reset rst_n --reset ctl_rst_n \
                      --case scan_mode=0 --case scan_en=0 \
                      --cleared-macro "g_tap*=rst_n" --cleared-macro "u_raw_buffer*=rst_n" \
                      --cleared-macro "u_cancel_buffer*=rst_n" \
                      --qualified "m_sym_i*=m_sym_valid" --qualified "m_sym_q*=m_sym_valid" \
                      --qualified "m_sym_code*=m_sym_valid" --test-output "scan_out*"

check-reset-crossings:
	test -f $(CHECK_NETLIST) || { echo "FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	python3 checks/reset_crossings.py $(CHECK_NETLIST) $(RESET_CROSSING_ARGS)

#------------------------------------------------------------------------------
# Bad inputs
#------------------------------------------------------------------------------
# Each check must fail on a broken input, with the fault named
check-own-bad: check-own-bad-scan check-own-bad-reset-x check-own-bad-update-loop check-own-bad-skew \
               check-own-bad-reset-crossings
	@echo "PASS every own check failed on its bad input"

check-own-bad-scan:
	mkdir -p $(BAD_DIR)
	python3 tests/checks/bad_netlist.py break-chain $(CHECK_NETLIST) $(BAD_DIR)/broken_chain.v
	python3 tests/checks/expect_fail.py $(BAD_DIR)/broken_chain.log "FAIL chain [0-9] is broken after" -- \
		python3 checks/scan_chains.py $(BAD_DIR)/broken_chain.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
		$(foreach model,$(SIM_MODELS),--model $(model)) --simulator $(CHECK_SIM) --build $(BAD_DIR)/broken_chain
	python3 tests/checks/bad_netlist.py tie-gate-test $(CHECK_NETLIST) $(BAD_DIR)/gate_test_low.v
	python3 tests/checks/expect_fail.py $(BAD_DIR)/gate_test_low.log \
		"(?s)FAIL clock gate \S+ takes its test enable from the constant 1'b0, not scan_en.*FAIL chain [0-9]: [0-9]+ of [0-9]+ bits wrong" -- \
		python3 checks/scan_chains.py $(BAD_DIR)/gate_test_low.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
		$(foreach model,$(SIM_MODELS),--model $(model)) --simulator $(CHECK_SIM) --build $(BAD_DIR)/gate_test_low
	python3 tests/checks/bad_netlist.py invert-gate-test $(CHECK_NETLIST) $(BAD_DIR)/gate_test_inverted.v
	python3 tests/checks/expect_fail.py $(BAD_DIR)/gate_test_inverted.log \
		"(?s)FAIL clock gate \S+ takes its test enable from scan_en through an odd number of inverters.*FAIL chain [0-9]: [0-9]+ of [0-9]+ bits wrong" -- \
		python3 checks/scan_chains.py $(BAD_DIR)/gate_test_inverted.v $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
		$(foreach model,$(SIM_MODELS),--model $(model)) --simulator $(CHECK_SIM) --build $(BAD_DIR)/gate_test_inverted

check-own-bad-reset-x:
	mkdir -p $(BAD_DIR)
	python3 tests/checks/bad_rtl.py design.json $(BAD_DIR)/rtl_lost_reset
	python3 tests/checks/expect_fail.py $(BAD_DIR)/rtl_lost_reset.log "X at cycle [0-9]+: s_samp_ready" -- \
		python3 checks/reset_x.py --design $(BAD_DIR)/rtl_lost_reset/design.json $(MODEL_ARGS) \
		--simulator $(CHECK_SIM) --build $(BAD_DIR)/reset_x

check-own-bad-update-loop:
	mkdir -p $(BAD_DIR)
	python3 tests/checks/expect_fail.py $(BAD_DIR)/update_loop_limit.log "worst loop [0-9]+ cycles, above 8" -- \
		python3 checks/update_loop.py --design design.json $(MODEL_ARGS) --simulator $(CHECK_SIM) \
		--lanes 6 --case plain --chips 400 --limit 8 --build $(BAD_DIR)/update_loop

check-own-bad-skew:
	mkdir -p $(BAD_DIR)
	SKEW_IN=$(CLOCK_DB) SKEW_OUT=$(CURDIR)/$(BAD_DIR)/skewed_clock.def SKEW_PORT=ctl_clk SKEW_CELLS=3 \
		$(PNR_RUN) tests/checks/skew_clock.tcl > $(BAD_DIR)/skewed_clock_edit.log 2>&1 \
		|| { tail -5 $(BAD_DIR)/skewed_clock_edit.log; exit 1; }
	CORNER=slow CLOCK_DB=$(BAD_DIR)/skewed_clock.def python3 tests/checks/expect_fail.py $(BAD_DIR)/skewed_clock.log \
		"FAIL ctl_clk and clk insertion delays differ" -- $(PNR_RUN) checks/clock_skew.tcl

check-own-bad-reset-crossings:
	mkdir -p $(BAD_DIR)
	python3 tests/checks/bad_netlist.py clear-crossing $(CHECK_NETLIST) $(BAD_DIR)/clear_crossing.v
	python3 tests/checks/expect_fail.py $(BAD_DIR)/clear_crossing.log "crossing u_axi_regs.running_q.* samples running_q" -- \
		python3 checks/reset_crossings.py $(BAD_DIR)/clear_crossing.v $(RESET_CROSSING_ARGS)
	python3 tests/checks/bad_netlist.py untimed-valid $(CHECK_NETLIST) $(BAD_DIR)/untimed_valid.v
	python3 tests/checks/expect_fail.py $(BAD_DIR)/untimed_valid.log "crossing port m_sym_valid changes with .*not held by u_reset_sync_dp" -- \
		python3 checks/reset_crossings.py $(BAD_DIR)/untimed_valid.v $(RESET_CROSSING_ARGS)
