#==============================================================================
# gates.mk : clock gates beside their banks, and their enables as a class
#==============================================================================

# The sign-off run whose slow-corner table gives the enables' setup
GATE_SIGNOFF ?= build/signoff/eqic
GATE_TABLE    = $(GATE_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
GATE_REPORTS := $(CHECK_DIR)/gates

.PHONY: check-gates check-gates-bad gate-places enable-paths

check-gates: gate-places enable-paths

# Each gate within 50 um of the bounding box of the flops that it clocks
gate-places:
	mkdir -p $(GATE_REPORTS)
	python3 flow/gate_places.py $(FINAL_DEF) --tsv $(GATE_REPORTS)/gate_places.tsv > $(GATE_REPORTS)/gate_places.txt; \
		status=$$?; cat $(GATE_REPORTS)/gate_places.txt; exit $$status

# Setup of every gate's enable at the slow corner, from sign-off's table
enable-paths:
	mkdir -p $(GATE_REPORTS)
	test -f $(GATE_TABLE) || { echo "FAIL no sign-off table $(GATE_TABLE)"; exit 1; }
	python3 flow/enable_paths.py $(GATE_TABLE) --netlist $(CHECK_NETLIST) --tsv $(GATE_REPORTS)/enable_paths.tsv \
		> $(GATE_REPORTS)/enable_paths.txt; status=$$?; cat $(GATE_REPORTS)/enable_paths.txt; exit $$status

# A gate moved to the die's corner, and an enable whose slack is made
# negative in a copy of the table
check-gates-bad:
	mkdir -p $(BAD_DIR)/gates/timing
	python3 tests/checks/move_gate.py 'u_symbol_fifo.g_entry.3.' $(FINAL_DEF) $(BAD_DIR)/gates/moved_gate.def
	python3 tests/checks/expect_fail.py $(BAD_DIR)/gates/moved_gate.log \
		"FAIL u_symbol_fifo.g_entry\[3\].u_clock_gate.u_cell stands outside the box of its" -- \
		python3 flow/gate_places.py $(BAD_DIR)/gates/moved_gate.def
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "slack" && $$3 == "setup" && $$6 ~ /^u_symbol_fifo\.g_entry\[3\]\.u_clock_gate\.u_cell\/GATE$$/ { $$5 = "-0.123" } { print }' \
		$(GATE_TABLE) > $(BAD_DIR)/gates/timing/sta.tsv
	python3 tests/checks/expect_fail.py $(BAD_DIR)/gates/enable.log \
		"FAIL u_symbol_fifo.g_entry\[3\].u_clock_gate enable slack -0.123 ns" -- \
		python3 flow/enable_paths.py $(BAD_DIR)/gates/timing/sta.tsv --netlist $(CHECK_NETLIST)
	@echo "PASS the gate checks caught the moved gate and the late enable"
