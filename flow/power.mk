# POWER BREAKDOWN AND LOAD RATES
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/power.mk)

POWER_BUILD ?= $(or $(BUILD),build)
POWER_DIR = $(POWER_BUILD)/power
POWER_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
POWER_CELL_LIB ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIB ?= $(foreach sram,$(SRAMS),$(POWER_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# Sign-off's power runs, by level: their folder and the final netlist
POWER_RUN_ec_pair ?= $(POWER_BUILD)/signoff/ec_pair
POWER_RUN_greengage_ec ?= $(POWER_BUILD)/signoff/greengage_ec
POWER_NETLIST_ec_pair ?= $(POWER_BUILD)/ec_pair/final.v
POWER_NETLIST_greengage_ec ?= $(POWER_BUILD)/greengage_ec/final.v
POWER_LABEL ?= this build

BREAKDOWN = python3 scripts/power_breakdown.py --lib $(POWER_CELL_LIB) $(addprefix --lib ,$(POWER_SRAM_LIB))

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
# Every test of the bench list runs on the RTL, with monitors bound into the
# coefficient units and the table wrappers. The runs go four at a time, each on
# one simulator thread and under its own time-out.
LOAD_DIR = $(POWER_DIR)/loads
LOAD_TIMEOUT ?= 120
LOAD_JOBS = 4
LOAD_RATES = python3 scripts/load_rates.py

$(LOAD_DIR)/cells_from_liberty.v: $(POWER_CELL_LIB)
	@mkdir -p $(@D)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from pathlib import Path; from scan_shift import cell_models; cell_models(Path(sys.argv[1]).resolve(), Path(sys.argv[2]))' $< $@

$(LOAD_DIR)/files.f: $(LOAD_DIR)/cells_from_liberty.v designs/greengage_ec.json FORCE
	{ realpath $< tests/models/clock_gates.v \
	    $(foreach sram,$(SRAMS) $(SRAM_CORES),$(POWER_KIT)/sg13g2_sram/verilog/$(sram).v); \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(*design["files"], *design["bench"]["files"], sep="\n")' designs/greengage_ec.json | xargs realpath; \
	  realpath tests/power/load_monitor.sv; } > $@

.PHONY: load-rates load-rates-bad load-rates-skip-bad
load-rates: override THREADS = 1
load-rates: $(LOAD_DIR)/files.f ## how often the coefficient words load and the tables are read and written by address range, under every bench test
	rm -rf $(LOAD_DIR)/tests
	mkdir -p $(LOAD_DIR)/tests
	$(LOAD_RATES) --list-tests --design designs/greengage_ec.json > $(LOAD_DIR)/tests.txt
	xargs -P $(LOAD_JOBS) -I {} sh -c 'timeout $(LOAD_TIMEOUT) $(SIM) +define+FUNCTIONAL -f $< --top tb +test={} > $(LOAD_DIR)/tests/{}.log 2>&1 || \
	  { echo "load-rates: the run of {} ended with status $$?"; exit 1; }' < $(LOAD_DIR)/tests.txt; \
	status=$$?; \
	$(LOAD_RATES) $(LOAD_DIR)/tests/workload.log --design designs/greengage_ec.json --tests $(LOAD_DIR)/tests --rst $(LOAD_DIR)/load_rates.rst && exit $$status

# A log without the monitors' lines, without the bench's verdict, with a
# skipped write of a word that the table did not hold, or without one address
# block of one table must be refused, and so must a test list with a test that
# has no log or a log without the verdict.
LOAD_BAD = $(LOAD_DIR)/bad
load-rates-bad: load-rates
	rm -rf $(LOAD_BAD)
	mkdir -p $(LOAD_BAD)/no_test $(LOAD_BAD)/test_verdict
	grep -v 'LOADS .*u_tail' $(LOAD_DIR)/tests/workload.log > $(LOAD_BAD)/missing.log
	grep -v 'BENCH PASS' $(LOAD_DIR)/tests/workload.log > $(LOAD_BAD)/verdict.log
	sed '0,/macro_skip \(.*\) wrong 0/s//macro_skip \1 wrong 1/' $(LOAD_DIR)/tests/workload.log > $(LOAD_BAD)/wrong.log
	grep -v 'ACCESSES .*u_pair2\.u_table_next_low\..* codes 256-312 ' $(LOAD_DIR)/tests/workload.log > $(LOAD_BAD)/range.log
	cp $(LOAD_DIR)/tests/*.log $(LOAD_BAD)/no_test
	rm $(LOAD_BAD)/no_test/$$(grep -v -x workload $(LOAD_DIR)/tests.txt | tail -1).log
	cp $(LOAD_DIR)/tests/*.log $(LOAD_BAD)/test_verdict
	sed -i '/BENCH PASS/d' $(LOAD_BAD)/test_verdict/$$(grep -v -x workload $(LOAD_DIR)/tests.txt | head -1).log
	@for log in missing verdict wrong range; do \
	  cmp -s $(LOAD_DIR)/tests/workload.log $(LOAD_BAD)/$$log.log && { echo "the bad case $$log equals the log"; exit 1; }; \
	  if $(LOAD_RATES) $(LOAD_BAD)/$$log.log > $(LOAD_BAD)/$$log.out 2>&1; then \
	    echo "load-rates passed the bad case $$log"; exit 1; fi; \
	  tail -1 $(LOAD_BAD)/$$log.out; done
	@for tests in no_test test_verdict; do \
	  if $(LOAD_RATES) $(LOAD_DIR)/tests/workload.log --design designs/greengage_ec.json --tests $(LOAD_BAD)/$$tests > $(LOAD_BAD)/$$tests.out 2>&1; then \
	    echo "load-rates passed the bad case $$tests"; exit 1; fi; \
	  tail -1 $(LOAD_BAD)/$$tests.out; done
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
	@if $(LOAD_RATES) $(LOAD_DIR)/skip_bad/workload.log > $(LOAD_DIR)/skip_bad/run.out 2>&1; then \
	  echo "load-rates passed the refresh that skips too early"; exit 1; fi
	@tail -1 $(LOAD_DIR)/skip_bad/run.out
	@echo "load-rates rejects the refresh that skips too early"

# POWER UNDER THE MEMORY TEST
# Sign-off's power and IR checks at both levels, with the activity of the
# memory test's run in place of the workload's, from a copy of each level's
# configuration. The top counts each partition at its own level's run, so the
# block's figure under the test is the top's own cells here plus four times
# the partition's here.
POWER_MEMTEST_RUN ?= test=memtest_inject
POWER_MEMTEST_DIR = $(POWER_DIR)/memtest

.PHONY: power-memtest
power-memtest: ## sign-off's power and IR at both levels under the memory test run of the testbench (after make signoff)
	@mkdir -p $(POWER_MEMTEST_DIR)
	for level in ec_pair greengage_ec; do \
	  { cat signoff/$$level.toml && printf '\n[power]\nworkload = "%s"\n' "$(POWER_MEMTEST_RUN)"; } > $(POWER_MEMTEST_DIR)/$$level.toml && \
	  signoff run $(POWER_MEMTEST_DIR)/$$level.toml --only power,ir --out $(POWER_MEMTEST_DIR)/$$level || exit 1; \
	done
