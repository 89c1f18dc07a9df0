#==============================================================================
# tools.mk : EQIC tool commands for the Makefile
#==============================================================================

SYNTH_TOOL  := gatesyn
PNR_TOOL    := $(shell command -v laypnr)
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Four-state simulation command for the project's scripts. The unit runners
# read it from the environment, with two threads to compile and two to run.
SIM_RUN               := $(SIM_TOOL) sim
export FOUR_STATE_SIM := $(SIM_RUN) --threads 2 --build-threads 2

# The layout tool stands in for OpenROAD in the flow and in the own scripts
PNR_RUN     := $(PNR_TOOL) -exit -no_init

# Options of the layout tool's own: the skew bound of its clock tree builder
# (150 ps, about 2% of the clk period), the building of the SRAM clock pins'
# latencies as skew (-latency_as_skew), and the ECO script, which repairs and
# reroutes the routed design with the tool's own commands
PNR_FLOW_VARS := CTS_TOOL_ARGS="-max_skew 0.150 -latency_as_skew"
ECO_SCRIPT    := tools/eco.tcl

# Settings of the layout tool's own, sourced by each session that writes a
# timing view of the hand-off
VIEW_SETTINGS := tools/views.tcl

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
$(SYNTH_DIR)/eqic.v: tools/synth.tcl $(RTL) constraints/func.sdc constraints/common.sdc
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true

#------------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
#------------------------------------------------------------------------------
EQUIV_DIR = $(BUILD)/equiv

# The netlist must agree with the RTL whatever an x of the reference holds
# (golden_x free). The RTL reads no entry past the end of an array; the
# findings of the reference are printed for the record, and an x that they
# name can only make the proof fail, never pass.
EQUIV_NETLIST ?= $(SYNTH_DIR)/eqic.v

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top eqic $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 flow/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	grep -E "^(x|z|undriven|full_case|parallel_case)[[:space:]]" $(EQUIV_DIR)/ref.found || true
	sed -e 's|@LIBS@|$(SLOW_LIBS_YAML)|' -e "s|@GOLDEN_X@|free|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep "Verdict" equiv.log; exit $$status

#------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
#------------------------------------------------------------------------------
# The placed netlist is proved equal to the synthesized one flop by flop
# (mode strict), and with the proof above it equals the RTL. Each power-up
# of the placed netlist acts as one of the synthesized netlist, which acts
# as one of the RTL, with scan_en held low and the SRAMs compared at their
# pins in both proofs. A direct proof against the RTL can end undecided,
# because placement repair rebuffers the lanes' multipliers, which the
# synthesis hints do not describe.
.PHONY: equiv-placed

EQUIV_PLACED_DIR = $(BUILD)/equiv_placed
EQUIV_PLACED    ?= $(BUILD)/placed.v

equiv-placed: equiv $(EQUIV_PLACED)
	test "$(EQUIV_NETLIST)" = "$(SYNTH_DIR)/eqic.v" || { echo "equiv-placed proves through the synthesized netlist: leave EQUIV_NETLIST unset"; exit 1; }
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	python3 flow/drop_port.py scan_out $(SYNTH_DIR)/eqic.v $(EQUIV_PLACED_DIR)/in/synth.v
	python3 flow/drop_port.py scan_out $(EQUIV_PLACED) $(EQUIV_PLACED_DIR)/in/placed.v
	sed -e 's|@LIBS@|$(SLOW_LIBS_YAML)|' tools/equiv_placed.yaml > $(EQUIV_PLACED_DIR)/job.yaml
	cd $(EQUIV_PLACED_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
		status=$$?; grep "Verdict" equiv.log; exit $$status
