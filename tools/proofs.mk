# CHECKER ON THE REFRESH DIGIT SURVIVORS
# EQUIV and EQUIV_REF are set in tools/tools.mk. The mutants are proved by the
# open tools in flow/proofs.mk, because this checker ends with no answer on
# them (tools/proofs.rst). The target repeats that attempt, and passes only
# when the checker proves both.
PROOF_CHECKER_BUDGET ?= 300
PROOF_CHECKER_LIB = $(or $(CELL_LIB_SLOW),$(error CELL_LIB_SLOW is not set))
PROOF_CHECKER_ROOT = $(shell realpath -m $(or $(BUILD),build))/proofs/refresh_digit_checker
PROOF_CHECKER_SURVIVORS = constant_digit3 stuck_digit3
EQUIV_VERDICT ?= $(error EQUIV_VERDICT is not set, include tools/equiv.mk ahead of tools/proofs.mk)

# The copy is synthesized with every flop kept, so that the checker can pair
# the copy's netlist with the copy's own RTL register by register.
PROOF_CHECKER_SYNTH = gatesyn --top ec_table_refresh --lib $(PROOF_CHECKER_LIB) --threads $(THREADS) \
  --period 8000 --registers keep --same-polarity --provable

# $(call proof_checker_job,FOLDER,GOLDEN,MODE)
define proof_checker_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(2).v', 'in/$(2).v.boxes']" \
	  "  - ['in/netlist.v', 'in/$(2).v.boxes']" \
	  "verilog_design1_top: 'ec_table_refresh'" \
	  "verilog_design2_top: 'ec_table_refresh'" \
	  "liberty_files: ['$(PROOF_CHECKER_LIB)']" \
	  "mode: $(3)" \
	  "reset: {reset_n: 0}" \
	  "reset_cycles: 1" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(PROOF_CHECKER_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'check.log'" > $(1)/job.yaml
endef

# Two jobs a survivor: the netlist against its own copy, then against the original RTL.
define proof_checker_run
	@work=$(PROOF_CHECKER_ROOT)/$(1); rm -rf $$work; mkdir -p $$work/copy/in $$work/original/in; start=$$(date +%s); \
	python3 proofs/refresh_digit/mutate.py rtl/ec_table_refresh.sv $(1) $$work/$(1).sv && \
	$(EQUIV_REF) --top ec_table_refresh -o $$work/copy/in/copy.v rtl/ec_pkg.sv $$work/$(1).sv > $$work/copy/reference.log 2>&1 && \
	$(EQUIV_REF) --top ec_table_refresh -o $$work/original/in/original.v rtl/ec_pkg.sv rtl/ec_table_refresh.sv > $$work/original/reference.log 2>&1 && \
	$(PROOF_CHECKER_SYNTH) -o $$work/copy/in/netlist.v rtl/ec_pkg.sv $$work/$(1).sv > $$work/synth.log 2>&1 && \
	cp $$work/copy/in/netlist.v $$work/original/in/netlist.v && \
	$(call proof_checker_job,$$work/copy,copy,replace) && \
	$(call proof_checker_job,$$work/original,original,reset) && \
	for job in copy original; do \
	  (cd $$work/$$job && timeout $$(( $(PROOF_CHECKER_BUDGET) + 120 )) $(EQUIV) --config job.yaml) > $$work/$$job/run.log 2>&1; \
	  echo $$? > $$work/$$job/code; \
	  $(EQUIV_VERDICT) $$work/$$job/run.log | sed "s/^/$(1) $$job: /"; \
	done; \
	if [ "$$(cat $$work/copy/code 2>/dev/null)" = 0 ] && [ "$$(cat $$work/original/code 2>/dev/null)" = 0 ]; then \
	  result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, exit $$(cat $$work/copy/code 2>/dev/null || echo none) against its copy and" \
	  "$$(cat $$work/original/code 2>/dev/null || echo none) against the original, $$(( $$(date +%s) - start )) s"
endef

.PHONY: prove-refresh-digit-checker
prove-refresh-digit-checker: ## the equivalence checker on the two refresh digit survivors, from reset
	$(call proof_checker_run,constant_digit3)
	$(call proof_checker_run,stuck_digit3)
	@passed=0; failed=0; \
	for survivor in $(PROOF_CHECKER_SURVIVORS); do \
	  if [ "$$(cat $(PROOF_CHECKER_ROOT)/$$survivor/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CHECKER ON THE TABLE BANKS
# Release 2.1's wrapper against the banked one, with the word-array models of
# the macros and the code bound as logic in front (checker_top.sv). The models
# go through synthesis as registers, so the memory limit is raised to the 256
# words of the low bank. The good case passes only when the checker proves the
# two equal, the bad cases (a bank chosen by code bit 7, a bank bit reset with
# the capture register) only when it finds them different (tools/proofs.rst).
TABLE_BANKS_CHECKER_ROOT = $(shell realpath -m $(or $(BUILD),build))/proofs/table_banks_checker
TABLE_BANKS_CHECKER_THREADS ?= 2
TABLE_BANKS_CHECKER_COMMON = rtl/ec_pkg.sv proofs/table_banks/bank_models.sv proofs/table_banks/checker_top.sv

# table_banks_checker: case, copy of the wrapper (empty for the RTL), expected exit code
define table_banks_checker
	@work=$(TABLE_BANKS_CHECKER_ROOT)/$(1); rm -rf $$work; mkdir -p $$work/job/in $$work/src; start=$$(date +%s); \
	cp rtl/ec_table_ram.sv $$work/src/ && \
	$(if $(2),python3 proofs/table_banks/mutate.py rtl $(2) $$work/src &&) \
	$(EQUIV_REF) --top table_banks_single --ignore-assertions -o $$work/job/in/single.v \
	  proofs/table_banks/ec_table_ram_rel21.sv $(TABLE_BANKS_CHECKER_COMMON) > $$work/reference.log 2>&1 && \
	gatesyn --top table_banks_banked --lib $(PROOF_CHECKER_LIB) --threads $(TABLE_BANKS_CHECKER_THREADS) \
	  --period 8000 --registers keep --same-polarity --provable --mem-max-bits 8192 --ignore-assertions \
	  -o $$work/job/in/banked.v $$work/src/ec_table_ram.sv $(TABLE_BANKS_CHECKER_COMMON) > $$work/synth.log 2>&1 && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/single.v', 'in/single.v.boxes']" \
	  "  - ['in/banked.v', 'in/single.v.boxes']" \
	  "verilog_design1_top: 'table_banks_single'" \
	  "verilog_design2_top: 'table_banks_banked'" \
	  "liberty_files: ['$(PROOF_CHECKER_LIB)']" \
	  "mode: reset" \
	  "reset: {reset_n: 0}" \
	  "reset_cycles: 1" \
	  "unset_registers: coupled" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "threads: $(TABLE_BANKS_CHECKER_THREADS)" \
	  "budget_wall_s: $(PROOF_CHECKER_BUDGET)" \
	  "report_json: 'report.json'" \
	  "trace_vcd: 'trace.vcd'" \
	  "log_file: 'check.log'" > $$work/job/job.yaml && \
	{ (cd $$work/job && timeout $$(( $(PROOF_CHECKER_BUDGET) + 120 )) $(EQUIV) --config job.yaml) > $$work/job/run.log 2>&1; \
	  code=$$?; }; \
	$(EQUIV_VERDICT) $$work/job/run.log | sed 's/^/$(1): /'; \
	echo "$(1): exit $${code:-none} where $(3) is expected, $$(( $$(date +%s) - start )) s"; \
	test "$${code:-none}" = $(3)
endef

.PHONY: prove-table-banks-checker prove-table-banks-checker-bad
prove-table-banks-checker: ## the equivalence checker on release 2.1's table wrapper against the banked one, from reset
	$(call table_banks_checker,banked,,0)

prove-table-banks-checker-bad: ## the equivalence checker must find a bank chosen by code bit 7 and a reset bank bit different from release 2.1's wrapper
	$(call table_banks_checker,bank_bit_7,bank_bit_7,1)
	$(call table_banks_checker,bank_bit_reset,bank_bit_reset,1)

# CHECKER ON THE IDLE MEMORY TEST
# Release 4.0's partition with the memory test's start held low against
# release 3.0's, from reset (proofs/memtest_idle/README.rst). The candidate is
# gatesyn's netlist of release 4.0 with every register kept, so the good case
# runs a second job that proves this netlist equal to release 4.0's RTL with
# every input free. A bad case passes only when the checker finds its copy
# different from release 3.0.
MEMTEST_IDLE_ROOT = $(shell realpath -m $(or $(BUILD),build))/proofs/memtest_idle
MEMTEST_IDLE_SRC = proofs/memtest_idle
MEMTEST_IDLE_THREADS ?= 3
# The idle job's search took 3 to 5 minutes in most runs and 666 s at commit
# 9bc9542, and ran out of a 1200 s budget once on inputs that four other runs
# proved in 3 to 5 minutes (tools/proofs.rst), so it has 2400 s.
MEMTEST_IDLE_BUDGET ?= 2400
MEMTEST_IDLE_LIBS = $(PROOF_CHECKER_LIB) $(SRAM_LIB_SLOW)
MEMTEST_IDLE_COPIES = ec_pair ec_table_ram ec_table_refresh ec_coeff_access
MEMTEST_IDLE_RELEASE30 = $(foreach file,$(filter-out rtl/ec_table_test.sv,$(PAIR_RTL)), \
  $(if $(filter $(basename $(notdir $(file))),$(MEMTEST_IDLE_COPIES)),$(MEMTEST_IDLE_SRC)/release30/$(notdir $(file)),$(file))) \
  $(MEMTEST_IDLE_SRC)/release30_shell.sv
MEMTEST_IDLE_CASES = port_b_test record_valid_set
# A case passes on its exit code and on the checker's own verdict line.
MEMTEST_IDLE_VERDICT_0 = EQUIVALENT
MEMTEST_IDLE_VERDICT_1 = NOT-EQUIVALENT

# The reset comes through the synchronizer's scan bypass, so that it reaches
# every register at the first tick. Through the retiming flops both releases
# would first run two edges from their power-up state, and the macro pins of
# those edges are compared too.
MEMTEST_IDLE_CLAIM_idle = "mode: reset" "reset: {rst_n: 0, scan_mode: 1}" "reset_cycles: 3" \
  "constants: {memtest_start: 0}"
MEMTEST_IDLE_CLAIM_netlist = "mode: replace"

# memtest_idle_job: folder, golden, golden's top, claim
# The netlist builds the reset synchronizer's scan bypass of gates, which the
# control rule rejects, so the rule is off. The routed partition's own
# equivalence run checks pulses on clocks and resets.
define memtest_idle_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(2).v', 'in/$(2).v.boxes']" \
	  "  - ['in/candidate.v', 'in/$(2).v.boxes']" \
	  "verilog_design1_top: '$(3)'" \
	  "verilog_design2_top: 'memtest_idle_release40'" \
	  "liberty_files: [$(call equiv_list,$(MEMTEST_IDLE_LIBS))]" \
	  $(MEMTEST_IDLE_CLAIM_$(4)) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "control_rule: off" \
	  "threads: $(MEMTEST_IDLE_THREADS)" \
	  "budget_wall_s: $(MEMTEST_IDLE_BUDGET)" \
	  "report_json: 'report.json'" \
	  "trace_vcd: 'trace.vcd'" \
	  "log_file: 'check.log'" > $(1)/job.yaml
endef

# memtest_idle_case: case, copy (empty for the RTL), expected exit against release 3.0
define memtest_idle_case
	@work=$(MEMTEST_IDLE_ROOT)/$(1); rm -rf $$work; mkdir -p $$work/src $$work/idle/in $$work/netlist/in; \
	start=$$(date +%s); jobs="idle $(if $(2),,netlist)"; \
	cp $(PAIR_RTL) $(MEMTEST_IDLE_SRC)/release40_shell.sv $$work/src/ && \
	$(if $(2),python3 $(MEMTEST_IDLE_SRC)/mutate.py rtl $(2) $$work/src &&) \
	$(EQUIV_REF) --top memtest_idle_release30 $(addprefix --lib ,$(MEMTEST_IDLE_LIBS)) -o $$work/idle/in/release30.v \
	  $(MEMTEST_IDLE_RELEASE30) > $$work/release30.log 2>&1 && \
	$(EQUIV_REF) --top memtest_idle_release40 $(addprefix --lib ,$(MEMTEST_IDLE_LIBS)) -o $$work/netlist/in/release40.v \
	  $(PAIR_RTL) $(MEMTEST_IDLE_SRC)/release40_shell.sv > $$work/release40.log 2>&1 && \
	gatesyn --top memtest_idle_release40 $(addprefix --lib ,$(MEMTEST_IDLE_LIBS)) --threads $(MEMTEST_IDLE_THREADS) \
	  --period 8000 --registers keep --same-polarity --provable -o $$work/idle/in/candidate.v \
	  $(addprefix $$work/src/,$(notdir $(PAIR_RTL) $(MEMTEST_IDLE_SRC)/release40_shell.sv)) > $$work/synth.log 2>&1 && \
	cp $$work/idle/in/candidate.v $$work/netlist/in/ && \
	$(call memtest_idle_job,$$work/idle,release30,memtest_idle_release30,idle) && \
	$(call memtest_idle_job,$$work/netlist,release40,memtest_idle_release40,netlist) && \
	for job in $$jobs; do \
	  (cd $$work/$$job && timeout $$(( $(MEMTEST_IDLE_BUDGET) + 120 )) $(EQUIV) --config job.yaml) > $$work/$$job/run.log 2>&1; \
	  echo $$? > $$work/$$job/code; \
	  $(EQUIV_VERDICT) $$work/$$job/run.log | sed "s/^/$(1) $$job: /"; \
	done; \
	idle=$$(cat $$work/idle/code 2>/dev/null || echo none); \
	netlist=$$(cat $$work/netlist/code 2>/dev/null || echo none); \
	for job in idle netlist; do \
	  sed -n 's/^.*\] Verdict: \([A-Z-]*\) (exit \([0-9]*\)).*/\1 \2/p' $$work/$$job/run.log 2>/dev/null > $$work/$$job/verdict; \
	done; \
	if [ "$$idle" = $(3) ] && [ "$$(cat $$work/idle/verdict)" = "$(MEMTEST_IDLE_VERDICT_$(3)) $(3)" ] && \
	  { [ -n "$(2)" ] || { [ "$$netlist" = 0 ] && [ "$$(cat $$work/netlist/verdict)" = "EQUIVALENT 0" ]; }; }; then \
	  result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, exit $$idle ($$(cat $$work/idle/verdict 2>/dev/null)) against release 3.0 where $(3) is expected$(if $(2),,$(equiv_comma)" \
	  "exit $$netlist ($$(cat $$work/netlist/verdict 2>/dev/null)) against its own RTL where 0 is expected), $$(( $$(date +%s) - start )) s"
endef

# memtest_idle_count: cases
define memtest_idle_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(MEMTEST_IDLE_ROOT)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: prove-memtest-idle prove-memtest-idle-bad
prove-memtest-idle: ## the equivalence checker on release 4.0's ec_pair with the memory test's start held low against release 3.0's, from reset
	$(call memtest_idle_case,idle,,0)
	$(call memtest_idle_count,idle)

prove-memtest-idle-bad: ## the equivalence checker must find port B stuck on the test side and a record valid from reset different from release 3.0
	$(call memtest_idle_case,port_b_test,port_b_test,1)
	$(call memtest_idle_case,record_valid_set,record_valid_set,1)
	$(call memtest_idle_count,$(MEMTEST_IDLE_CASES))
