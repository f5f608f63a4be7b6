# POWER BREAKDOWN AND LOAD RATES
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/power.mk)

POWER_BUILD ?= $(or $(BUILD),build)
POWER_DIR = $(POWER_BUILD)/power
POWER_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
POWER_CELL_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB ?= $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# Sign-off's power runs, by level: their folder and the final netlist
POWER_RUN_ec_pair ?= $(POWER_BUILD)/signoff/ec_pair
POWER_RUN_greengage_ec ?= $(POWER_BUILD)/signoff/greengage_ec
POWER_NETLIST_ec_pair ?= $(POWER_BUILD)/ec_pair/final.v
POWER_NETLIST_greengage_ec ?= $(POWER_BUILD)/greengage_ec/final.v
POWER_LABEL ?= this build

BREAKDOWN = python3 scripts/power_breakdown.py --lib $(POWER_CELL_LIB) --lib $(POWER_SRAM_LIB)

# power_breakdown: level
define power_breakdown
	@mkdir -p $(POWER_DIR)
	$(BREAKDOWN) --power $(POWER_RUN_$(1))/power/instances.tsv --report $(POWER_RUN_$(1))/report.json \
	  --netlist $(POWER_NETLIST_$(1)) --label "$(1), $(POWER_LABEL)" \
	  --rst $(POWER_DIR)/$(1)_breakdown.rst --json $(POWER_DIR)/$(1)_breakdown.json
endef

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: ## sign-off's power by cell class and by unit, at both levels (after make signoff)
	$(call power_breakdown,ec_pair)
	$(call power_breakdown,greengage_ec)

# A report cut short must be refused, not summed.
power-breakdown-bad:
	@mkdir -p $(POWER_DIR)/bad
	head -n 1000 $(POWER_RUN_ec_pair)/power/instances.tsv | sed '$$s/\t[^\t]*$$//' > $(POWER_DIR)/bad/instances.tsv
	@if $(BREAKDOWN) --power $(POWER_DIR)/bad/instances.tsv --netlist $(POWER_NETLIST_ec_pair) > $(POWER_DIR)/bad/run.log 2>&1; then \
	  echo "power-breakdown passed a cut report"; exit 1; fi
	@tail -1 $(POWER_DIR)/bad/run.log
	@echo "power-breakdown rejects the bad case"

# LOAD RATES
# The workload run of the testbench on the RTL, with monitors bound into the
# coefficient units and the table macros.
LOAD_DIR = $(POWER_DIR)/loads
LOAD_TIMEOUT ?= 600

$(LOAD_DIR)/cells_from_liberty.v: $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from pathlib import Path; from scan_shift import cell_models; cell_models(Path(sys.argv[1]).resolve(), Path(sys.argv[2]))' $< $@

$(LOAD_DIR)/files.f: $(LOAD_DIR)/cells_from_liberty.v designs/greengage_ec.json FORCE
	{ realpath $< tests/models/clock_gates.v \
	    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"], sep="\n")' designs/greengage_ec.json | xargs realpath; \
	  realpath tests/power/load_monitor.sv; } > $@

.PHONY: load-rates load-rates-bad load-rates-skip-bad
load-rates: $(LOAD_DIR)/files.f ## how often the coefficient words load and the table words change, under the workload run
	timeout $(LOAD_TIMEOUT) $(SIM) +define+FUNCTIONAL -f $< --top tb +test=workload > $(LOAD_DIR)/workload.log 2>&1
	python3 scripts/load_rates.py $(LOAD_DIR)/workload.log --rst $(LOAD_DIR)/load_rates.rst

# A log without the monitors' lines, without the bench's verdict, or with a
# skipped write of a word that the table did not hold must be refused.
load-rates-bad: load-rates
	grep -v 'LOADS .*u_tail' $(LOAD_DIR)/workload.log > $(LOAD_DIR)/bad_missing.log
	grep -v 'BENCH PASS' $(LOAD_DIR)/workload.log > $(LOAD_DIR)/bad_verdict.log
	sed '0,/macro_skip \(.*\) wrong 0/s//macro_skip \1 wrong 1/' $(LOAD_DIR)/workload.log > $(LOAD_DIR)/bad_wrong.log
	@for bad in missing verdict wrong; do \
	  if python3 scripts/load_rates.py $(LOAD_DIR)/bad_$$bad.log > $(LOAD_DIR)/bad_$$bad.out 2>&1; then \
	    echo "load-rates passed the bad case $$bad"; exit 1; fi; \
	  tail -1 $(LOAD_DIR)/bad_$$bad.out; done
	@echo "load-rates rejects the bad cases"

# A refresh that skips writes after 8 quiet edges in place of 320 must be caught
# by the monitors, since some of its skipped words are not in the table yet.
load-rates-skip-bad: $(LOAD_DIR)/files.f
	@mkdir -p $(LOAD_DIR)/skip_bad
	sed 's/localparam int QUIET_EDGES = 320;/localparam int QUIET_EDGES = 8;/' rtl/ec_table_refresh.sv > $(LOAD_DIR)/skip_bad/ec_table_refresh.sv
	@cmp -s rtl/ec_table_refresh.sv $(LOAD_DIR)/skip_bad/ec_table_refresh.sv && { echo "the bad copy equals the RTL"; exit 1; } || true
	sed 's|^.*/rtl/ec_table_refresh.sv$$|$(abspath $(LOAD_DIR))/skip_bad/ec_table_refresh.sv|' $< > $(LOAD_DIR)/skip_bad/files.f
	@grep -q skip_bad/ec_table_refresh.sv $(LOAD_DIR)/skip_bad/files.f
	-timeout $(LOAD_TIMEOUT) $(SIM) +define+FUNCTIONAL -f $(LOAD_DIR)/skip_bad/files.f --top tb +test=workload > $(LOAD_DIR)/skip_bad/workload.log 2>&1
	@if python3 scripts/load_rates.py $(LOAD_DIR)/skip_bad/workload.log > $(LOAD_DIR)/skip_bad/run.out 2>&1; then \
	  echo "load-rates passed the refresh that skips too early"; exit 1; fi
	@tail -1 $(LOAD_DIR)/skip_bad/run.out
	@echo "load-rates rejects the refresh that skips too early"
