SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# TOOLS AND KIT
include tools/tools.mk

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME THREADS

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# TABLE MACROS
# Each table is a bank of 256 words and a bank of 64 words. The second list
# holds the behavioural cores that their simulation models instantiate.
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2
SRAM_CORES := RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_core_behavioral_ideal
SRAM_LIB_SLOW = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
WIRE_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# RTL
# The package goes first. Units of one level only are left out of the other level's list.
RTL_ALL := rtl/ec_pkg.sv $(filter-out rtl/ec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PAIR_ONLY := ec_table_ram ec_table_refresh ec_table_read ec_table_coeffs ec_coef_word ec_tail ec_lms_error ec_estimate ec_coeff_access
TOP_ONLY := greengage_ec ec_sample_align ec_symbol_dist ec_error_dist ec_cancel ec_cfg_packet ec_cfg_regs ec_clock_ctrl ec_clock_mux ec_sync
# A partition build can take the memory test's unit from another file (flow/clock_stability.mk).
PAIR_TABLE_TEST ?= rtl/ec_table_test.sv
PAIR_RTL := $(filter-out $(TOP_ONLY:%=rtl/%.sv),$(patsubst rtl/ec_table_test.sv,$(PAIR_TABLE_TEST),$(RTL_ALL)))
TOP_RTL := $(filter-out $(PAIR_ONLY:%=rtl/%.sv),$(RTL_ALL))

# PARTITION VIEWS
PAIR_VIEW = $(BUILD)/ec_pair/views/ec_pair_slow.lib

# CONTENT STAMPS
# A stamp holds the command and the sha256 of every input. It is rewritten only when that
# text changes, so a stage reruns on new content and never on a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); echo '$(2)'; sha256sum $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
PAIR_SYNTH = LEVEL=ec_pair BUILD_DIR=$(BUILD)/ec_pair RTL_FILES="$(PAIR_RTL)" SDC_FILE=constraints/ec_pair.func.sdc THREADS=$(THREADS) $(SYNTH)
PAIR_SYNTH_INPUTS = $(PAIR_RTL) constraints/ec_pair.func.sdc tools/synth.tcl tools/tools.mk $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(WIRE_RC) constraints/clock_budget.tcl

TOP_SYNTH = LEVEL=greengage_ec BUILD_DIR=$(BUILD)/greengage_ec RTL_FILES="$(TOP_RTL)" SDC_FILE=constraints/greengage_ec.func.sdc PAIR_VIEW=$(PAIR_VIEW) THREADS=$(THREADS) $(SYNTH)
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/greengage_ec.func.sdc tools/synth.tcl tools/tools.mk $(CELL_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(WIRE_RC) constraints/clock_budget.tcl $(wildcard $(PAIR_VIEW))

$(BUILD)/ec_pair/synth.stamp: FORCE
	$(call write_stamp,$(SYNTH_VERSION),$(PAIR_SYNTH),$(PAIR_SYNTH_INPUTS))

$(BUILD)/greengage_ec/synth.stamp: FORCE
	$(call write_stamp,$(SYNTH_VERSION),$(TOP_SYNTH),$(TOP_SYNTH_INPUTS))

$(BUILD)/ec_pair/synth.v: $(BUILD)/ec_pair/synth.stamp
	rm -rf $(@D)/synth_stages
	$(PAIR_SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_ESTIMATE) $(@D)/synth.log >> $(@D)/synth_cells.txt
	@cat $(@D)/synth_cells.txt

$(BUILD)/greengage_ec/synth.v: $(BUILD)/greengage_ec/synth.stamp
	rm -rf $(@D)/synth_stages
	$(TOP_SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_ESTIMATE) $(@D)/synth.log >> $(@D)/synth_cells.txt
	@cat $(@D)/synth_cells.txt

.PHONY: synth-pair synth-top
synth-pair: $(BUILD)/ec_pair/synth.v ## synthesize the partition ec_pair
synth-top: $(BUILD)/greengage_ec/synth.v ## synthesize the top, ec_pair as a black box (timed by its view if built)

# LINT
KIT_CELLS = $(sort $(shell grep -ohE '\b(sg13g2|RM_IHPSG13)_\w+' $(RTL_ALL)))

$(BUILD)/lint/kit_cells.v: $(RTL_ALL) scripts/kit_stubs.py
	@mkdir -p $(@D)
	python3 scripts/kit_stubs.py --lib $(CELL_LIB_SLOW) $(addprefix --lib ,$(SRAM_LIB_SLOW)) -o $@ $(KIT_CELLS)

.PHONY: lint
lint: $(BUILD)/lint/kit_cells.v ## read and elaborate the whole RTL under the chip rules
	$(call LINT,greengage_ec,$<,$(RTL_ALL))

# VERSIONS
.PHONY: versions
versions: ## print the versions of the tools named in tools/tools.mk
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQUIV_VERSION)

# LAYOUT
-include flow/pair.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/equiv.mk
-include flow/own_checks.mk
-include flow/scan_clock.mk
-include flow/handoff.mk
-include flow/pictures.mk
-include flow/bench_report.mk
-include flow/figures.mk
-include flow/integration.mk
-include flow/gate_report.mk
-include flow/proofs.mk
-include flow/coef_gating.mk
-include flow/reset_survivors.mk
-include flow/write_skip.mk
-include flow/table_banks.mk
-include flow/replay.mk
-include flow/power.mk
-include flow/skip_test.mk
-include flow/table_banks_test.mk
-include flow/table_test.mk
-include flow/clock_stability.mk
-include flow/reset_reach.mk
-include tools/proofs.mk

# CHECKS
.PHONY: check signoff
signoff: ## every level to GDS, the whole sign-off command at each level, then the own checks
	scripts/signoff_all.sh

.PHONY: check
check: ## the landing checks: testbench and mutants, the flow at full size, early sign-off, floorplan targets
	scripts/check.sh

# HELP
.PHONY: help
help: ## list the targets
	@grep -hE '^[a-zA-Z0-9_-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([^:]+):.*## (.*)/  \1\t\2/' | expand -t 16
