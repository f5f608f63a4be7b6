# UNIT TEST OF THE REFRESH WRITE SKIP
# One partition with the kit's SRAM model, watched at the table wrappers' ports.
# SIM comes from tools/tools.mk.
SKIP_TEST_BUILD ?= $(or $(BUILD),build)
SKIP_TEST_DIR = $(SKIP_TEST_BUILD)/unit/write_skip
SKIP_TEST_TIMEOUT ?= 300
SKIP_TEST_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SKIP_TEST_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/ec_pair.json"))["files"])')

# Bad cases: the skip after 300 quiet edges, a configuration write of an echo
# tap that leaves the count running, and a count that never reaches 320.
SKIP_TEST_FILE_quiet300 = rtl/ec_table_refresh.sv
SKIP_TEST_EDIT_quiet300 = s/localparam int QUIET_EDGES = 320;/localparam int QUIET_EDGES = 300;/
SKIP_TEST_FAILS_quiet300 = a write is skipped 30[0-9] edges after

SKIP_TEST_FILE_write_kept = rtl/ec_table_coeffs.sv
SKIP_TEST_EDIT_write_kept = s/assign echo_load\[k\] = load;/assign echo_load[k] = load \&\& !echo_write[k];/
SKIP_TEST_FAILS_write_kept = echo tap 3 written: a write is skipped

SKIP_TEST_FILE_never = rtl/ec_table_refresh.sv
SKIP_TEST_EDIT_never = s/assign write_skip = \(quiet_q == 9'\(QUIET_EDGES\)\);/assign write_skip = 1'b0;/
SKIP_TEST_FAILS_never = power-up: no write skipped

# Release 2.1's survivor 30 of the mutation test at the top: bit 0 of the
# quiet count inverted in the skip compare, so the skip never starts.
SKIP_TEST_FILE_quiet_bit0 = rtl/ec_table_refresh.sv
SKIP_TEST_EDIT_quiet_bit0 = s/assign write_skip = \(quiet_q == 9'\(QUIET_EDGES\)\);/assign write_skip = ((quiet_q ^ 9'd1) == 9'(QUIET_EDGES));/
SKIP_TEST_FAILS_quiet_bit0 = power-up: no write skipped

# skip_test_run: case (good or a bad case's name), expected verdict (passes or fails)
define skip_test_run
	@start=$$(date +%s); work=$(SKIP_TEST_DIR)/$(1); \
	rm -rf $$work; mkdir -p $$work/src && cp $(SKIP_TEST_RTL) $$work/src/ \
	$(if $(SKIP_TEST_FILE_$(1)),&& sed -E "$(SKIP_TEST_EDIT_$(1))" $(SKIP_TEST_FILE_$(1)) > $$work/src/$(notdir $(SKIP_TEST_FILE_$(1))) && \
	  changed=$$(diff $(SKIP_TEST_FILE_$(1)) $$work/src/$(notdir $(SKIP_TEST_FILE_$(1))) | grep -c '^>'); \
	  echo "$(1): the copy differs on $$changed lines"; test $$changed -eq 1) && \
	{ timeout $(SKIP_TEST_TIMEOUT) $(SIM) --timescale 1ns/1ps +define+FUNCTIONAL tests/models/clock_gates.v \
	    $(foreach sram,$(SRAMS) $(SRAM_CORES),$(SKIP_TEST_SRAM)/$(sram).v) \
	    $(addprefix $$work/src/,$(notdir $(SKIP_TEST_RTL))) tests/unit/write_skip_tb.sv --top write_skip_tb > $$work/run.log 2>&1; \
	  code=$$?; }; \
	grep -E 'skipping again|SKIP |UNIT|Error|ERROR' $$work/run.log | head -40 | sed 's/^/$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^UNIT PASS' $$work/run.log && \
	  [ $$(grep -c '^SKIP .* writes [1-9][0-9]* skipped [1-9][0-9]*$$' $$work/run.log) = 3 ]; then verdict=passes; fi; \
	if [ "$${code:-none}" = 1 ] && grep -q '^UNIT FAIL' $$work/run.log && \
	  grep -q '$(SKIP_TEST_FAILS_$(1))' $$work/run.log; then verdict=fails; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo "$(1): $$result, the test $$verdict and $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: unit-write-skip unit-write-skip-bad unit-write-skip-survivors
unit-write-skip: ## the refresh skips writes after 320 quiet edges and stops at every table load and partition reset
	$(call skip_test_run,good,passes)

unit-write-skip-bad: ## the skip test must fail on an early skip, a write that keeps the count, and a skip that never starts
	$(call skip_test_run,quiet300,fails)
	$(call skip_test_run,write_kept,fails)
	$(call skip_test_run,never,fails)

unit-write-skip-survivors: ## the skip test must fail on the quiet count's mutant that the testbench leaves, a skip that never starts
	$(call skip_test_run,quiet_bit0,fails)
