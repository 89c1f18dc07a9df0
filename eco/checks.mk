#==============================================================================
# checks.mk : scan and spare checks of the patched layout
#==============================================================================

# ECO_NETLIST and ECO_DEF name the patched final netlist and DEF, ECO_PATCH
# the connection list. The spare check compares the DEF with the release
# DEF that the patch starts from.
ECO_PATCH     ?=
ECO_BASE_DEF  ?= $(ECO_RESULTS)/6_final.def
ECO_RECORD    ?= $(RESULTS)/spares.tsv
ECO_CHECK_DIR := $(CHECK_DIR)/eco
ECO_BAD_DIR   := $(ECO_CHECK_DIR)/bad

ECO_SCAN_ARGS = --patch $(ECO_PATCH) $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) \
                $(foreach model,$(SIM_MODELS),--model $(model)) --simulator $(CHECK_SIM)
ECO_SPARE_ARGS = --base-def $(ECO_BASE_DEF) --record $(ECO_RECORD) --patch $(ECO_PATCH)

ECO_NEED_NETLIST = test -n "$(ECO_NETLIST)" -a -f "$(ECO_NETLIST)" || { echo "FAIL no patched netlist '$(ECO_NETLIST)'"; exit 1; }
ECO_NEED_DEF     = test -n "$(ECO_DEF)" -a -f "$(ECO_DEF)" || { echo "FAIL no patched DEF '$(ECO_DEF)'"; exit 1; }

.PHONY: eco-check-scan eco-check-spares eco-check-scan-bad eco-check-spares-bad

#------------------------------------------------------------------------------
# Scan shift through every chain, new registers included
#------------------------------------------------------------------------------
eco-check-scan:
	$(ECO_NEED_NETLIST)
	python3 eco/scan_chains.py $(ECO_NETLIST) $(ECO_SCAN_ARGS) --build $(ECO_CHECK_DIR)/scan

#------------------------------------------------------------------------------
# Spare cells: used as the patch lists, the rest in place, tied and open
#------------------------------------------------------------------------------
eco-check-spares:
	$(ECO_NEED_DEF)
	python3 eco/check_spares.py --def $(ECO_DEF) $(ECO_SPARE_ARGS)

#------------------------------------------------------------------------------
# Bad inputs
#------------------------------------------------------------------------------
# A scan multiplexer cut from its chain, and a spare flop of the other
# clock on a chain
eco-check-scan-bad:
	$(ECO_NEED_NETLIST)
	mkdir -p $(ECO_BAD_DIR)
	python3 eco/bad_scan.py cut-mux $(ECO_NETLIST) $(ECO_BAD_DIR)/cut_mux.v --patch $(ECO_PATCH) --record $(ECO_RECORD)
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/cut_mux.log \
		"FAIL added register spare_[0-9]+_flop is on no chain: its scan multiplexer spare_[0-9]+_mux2 takes A1 from" -- \
		python3 eco/scan_chains.py $(ECO_BAD_DIR)/cut_mux.v $(ECO_SCAN_ARGS) --build $(ECO_BAD_DIR)/cut_mux
	python3 eco/bad_scan.py wrong-domain $(ECO_NETLIST) $(ECO_BAD_DIR)/wrong_domain.v --patch $(ECO_PATCH) --record $(ECO_RECORD)
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/wrong_domain.log \
		"FAIL chain [0-9]: added register spare_[0-9]+_flop is clocked by (clk|ctl_clk), the chain by (clk|ctl_clk)" -- \
		python3 eco/scan_chains.py $(ECO_BAD_DIR)/wrong_domain.v $(ECO_SCAN_ARGS) --build $(ECO_BAD_DIR)/wrong_domain

# An unlisted spare on a net of the patch, a spare of the patch moved by one
# site, and a cell added
eco-check-spares-bad:
	$(ECO_NEED_DEF)
	mkdir -p $(ECO_BAD_DIR)
	python3 eco/bad_spares.py $(ECO_DEF) $(ECO_BAD_DIR)/bad_spares.def --patch $(ECO_PATCH) --record $(ECO_RECORD)
	python3 tests/checks/expect_fail.py $(ECO_BAD_DIR)/bad_spares.log \
		"FAIL  spares outside the patch tied and open" -- \
		python3 eco/check_spares.py --def $(ECO_BAD_DIR)/bad_spares.def $(ECO_SPARE_ARGS)
	grep -q "and the patch does not list spare_" $(ECO_BAD_DIR)/bad_spares.log \
		|| { echo "FAIL the unlisted spare is not named"; exit 1; }
	grep -q "FAIL  spare cells of the same cell at their recorded place" $(ECO_BAD_DIR)/bad_spares.log \
		|| { echo "FAIL the moved spare was not caught"; exit 1; }
	grep -q "FAIL  no cell added or removed by the patch" $(ECO_BAD_DIR)/bad_spares.log \
		|| { echo "FAIL the added cell was not caught"; exit 1; }
	@echo "PASS the spare check caught all three faults"
