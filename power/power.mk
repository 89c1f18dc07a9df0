#==============================================================================
# power.mk : enable account of the register banks
#==============================================================================

# The bank tables of power/banks give each bank's registers and load
# condition, the workload run on the RTL gives each its duty, and the
# typical Liberty the energies of the estimate. ENABLE_COMMIT takes the RTL
# from a commit in place of the work tree.
ENABLE_DIR     := build/account
ENABLE_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ENABLE_COMMIT  ?=
ENABLE_SIM      = $(if $(FOUR_STATE_SIM),"$(FOUR_STATE_SIM)",$(error FOUR_STATE_SIM, the simulator command, is not set))
ENABLE_ARGS     = --simulator $(ENABLE_SIM) $(MODEL_ARGS) --liberty $(ENABLE_LIBERTY) \
                  --registers $(SYNTH_DIR)/registers.tsv $(if $(ENABLE_COMMIT),--commit $(ENABLE_COMMIT))

.PHONY: enable-account enable-account-bad gated-share

enable-account:
	python3 power/account.py --banks power/banks $(ENABLE_ARGS) --build $(ENABLE_DIR)

#------------------------------------------------------------------------------
# Bad tables
#------------------------------------------------------------------------------
# Each fault is planted in a copy of the tables. A register that the RTL
# lacks must stop the probe's build, and a bank that never loads must show
# its reset edges alone.
ENABLE_BAD := $(ENABLE_DIR)/bad
ENABLE_TABLE_FAULTS := unknown-unit:"unknown unit" duplicate-bank:"bank [a-z_0-9]+ of [a-z_0-9]+ is also in" \
                       duplicate-register:"register [a-z_0-9]+ of [a-z_0-9]+ is also in bank" \
                       unknown-module:"is not in the RTL" empty-table:"has no rows" \
                       short-row:"fields, expected 8"

enable-account-bad:
	rm -rf $(ENABLE_BAD)
	mkdir -p $(ENABLE_BAD)
	for entry in $(ENABLE_TABLE_FAULTS); do \
		fault=$${entry%%:*}; expected=$${entry#*:}; \
		python3 power/plant_faults.py $$fault power/banks $(ENABLE_BAD)/$$fault || exit 1; \
		python3 tests/checks/expect_fail.py $(ENABLE_BAD)/$$fault.log "FAIL enable account: .*$$expected" -- \
			python3 power/account.py --banks $(ENABLE_BAD)/$$fault $(ENABLE_ARGS) \
			--build $(ENABLE_BAD)/$$fault.run || exit 1; \
	done
	python3 power/plant_faults.py unknown-register power/banks $(ENABLE_BAD)/unknown-register
	python3 tests/checks/expect_fail.py $(ENABLE_BAD)/unknown-register.log \
		"(?s)planted_register_q.*FAIL enable account: the probe build or the workload run failed" -- \
		python3 power/account.py --banks $(ENABLE_BAD)/unknown-register $(ENABLE_ARGS) \
		--build $(ENABLE_BAD)/unknown-register.run
	python3 power/plant_faults.py never-loads power/banks $(ENABLE_BAD)/never-loads
	python3 power/account.py --banks $(ENABLE_BAD)/never-loads $(ENABLE_ARGS) \
		--build $(ENABLE_BAD)/never-loads.run --expect-reset-only planted_never \
		> $(ENABLE_BAD)/never-loads.log 2>&1 || { tail -30 $(ENABLE_BAD)/never-loads.log; exit 1; }
	grep "^planted_never\|^[a-z_]*\.planted_never" $(ENABLE_BAD)/never-loads.log
	@echo "PASS the enable account failed or reported as expected on every planted fault"

#------------------------------------------------------------------------------
# Gated share of flop clock edges
#------------------------------------------------------------------------------
# The workload run of the RTL with a probe in every clock gate, and the
# flops below each gate on the final DEF (the gate table of check-gates)
GATE_SHARE_DIR := $(ENABLE_DIR)/share

gated-share: gate-places
	python3 power/gated_share.py --simulator $(ENABLE_SIM) $(MODEL_ARGS) \
		--gates $(GATE_REPORTS)/gate_places.tsv --def $(FINAL_DEF) --build $(GATE_SHARE_DIR)
