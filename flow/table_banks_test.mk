# UNIT TEST OF THE TABLE BANK ENABLES
# One table wrapper at each table width with the kit's SRAM models, watched at
# its ports and at the macros' enable pins. SIM comes from tools/tools.mk.
BANKS_TEST_BUILD ?= $(or $(BUILD),build)
BANKS_TEST_DIR = $(BANKS_TEST_BUILD)/unit/table_banks
BANKS_TEST_TIMEOUT ?= 300
BANKS_TEST_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BANKS_TEST_RTL = rtl/ec_pkg.sv rtl/ec_table_ram.sv

# Bad cases: port B of both banks enabled on every read, a skipped write that
# still enables port A of the low bank, A_MEN following the write as in the
# single macro, a write enable without write_valid, the bank select taken at
# the capture edge, a bypass that compares the bank address alone, and the
# directed steps alone, which leave codes unskipped.
BANKS_TEST_FILE_both_read = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_both_read = s/\.B_REN  \(high_read\),/.B_REN  (1'b1),/
BANKS_TEST_FAILS_both_read = read of code [0-9]* enables port B of both banks

BANKS_TEST_FILE_skip_write = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_skip_write = s/assign low_write = port_a_write \&\& !port_a_addr\[8\];/assign low_write = write_valid \&\& !port_a_addr[8];/
BANKS_TEST_FAILS_skip_write = skipped write of code [0-9]* enables port A of bank low

BANKS_TEST_FILE_men_write = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_men_write = s/\.A_MEN       \(1'b1\),/.A_MEN       (macro_write),/
BANKS_TEST_FAILS_men_write = MEN pins are [01]*, not all high

BANKS_TEST_FILE_no_write = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_no_write = s/assign macro_write = write_valid \&\& !write_skip;/assign macro_write = !write_skip;/
BANKS_TEST_FAILS_no_write = no write, and port A of bank [a-z]* is enabled

BANKS_TEST_FILE_late_bank = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_late_bank = s/capture_q <= read_bank_q \?/capture_q <= high_read ?/
BANKS_TEST_FAILS_late_bank = read of code [0-9]* returns [0-9a-f]* where [0-9a-f]* is due

BANKS_TEST_ARGS_short = +edges=0
BANKS_TEST_FAILS_short = codes are not each read, written and skipped

BANKS_TEST_FILE_bypass_bank = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_bypass_bank = s/\(write_addr == read_addr\)/(write_addr[7:0] == read_addr[7:0])/
BANKS_TEST_FAILS_bypass_bank = read of code [0-9]* returns [0-9a-f]* where [0-9a-f]* is due

# Survivors of the mutation test at the top, as one-line copies: the write
# skip stuck at 0 in one wrapper's write enable (all 26 and control 98, and
# release 2.1's all 25 and control 98), and the low bank's read enable stuck
# at 1, which sign-off sets aside as idle pins (control 102).
BANKS_TEST_FILE_skip_stuck = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_skip_stuck = s/assign macro_write = write_valid \&\& !write_skip;/assign macro_write = write_valid \&\& !1'b0;/
BANKS_TEST_FAILS_skip_stuck = skipped write of code [0-9]* enables port A of bank [a-z]*

BANKS_TEST_FILE_idle_read = rtl/ec_table_ram.sv
BANKS_TEST_EDIT_idle_read = s/assign low_read = port_b_read \&\& !port_b_addr\[8\];/assign low_read = 1'b1;/
BANKS_TEST_FAILS_idle_read = read of code [0-9]* enables port B of both banks

# banks_test_run: case (good or a bad case's name), expected verdict (passes or fails)
define banks_test_run
	@start=$$(date +%s); work=$(BANKS_TEST_DIR)/$(1); \
	rm -rf $$work; mkdir -p $$work/src && cp $(BANKS_TEST_RTL) $$work/src/ \
	$(if $(BANKS_TEST_FILE_$(1)),&& sed -E "$(BANKS_TEST_EDIT_$(1))" $(BANKS_TEST_FILE_$(1)) > $$work/src/$(notdir $(BANKS_TEST_FILE_$(1))) && \
	  changed=$$(diff $(BANKS_TEST_FILE_$(1)) $$work/src/$(notdir $(BANKS_TEST_FILE_$(1))) | grep -c '^>'); \
	  echo "$(1): the copy differs on $$changed lines"; test $$changed -eq 1) && \
	{ timeout $(BANKS_TEST_TIMEOUT) $(SIM) --timescale 1ns/1ps +define+FUNCTIONAL \
	    $(foreach sram,$(SRAMS) $(SRAM_CORES),$(BANKS_TEST_SRAM)/$(sram).v) \
	    $(addprefix $$work/src/,$(notdir $(BANKS_TEST_RTL))) tests/unit/table_banks_tb.sv --top table_banks_tb $(BANKS_TEST_ARGS_$(1)) > $$work/run.log 2>&1; \
	  code=$$?; }; \
	grep -E '^(BANKS|READS|UNIT) |Error|ERROR' $$work/run.log | head -40 | sed 's/^/$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^UNIT PASS' $$work/run.log && \
	  [ $$(grep -cE '^BANKS .* low reads [1-9][0-9]* writes [1-9][0-9]*, high reads [1-9][0-9]* writes [1-9][0-9]*, skipped [1-9][0-9]*, no write [1-9][0-9]*$$' $$work/run.log) = 2 ] && \
	  [ $$(grep -cE '^READS .* compared [1-9][0-9]*, at the write edge [1-9][0-9]*$$' $$work/run.log) = 2 ]; then verdict=passes; fi; \
	if [ "$${code:-none}" = 1 ] && grep -q '^UNIT FAIL' $$work/run.log && \
	  grep -q '$(BANKS_TEST_FAILS_$(1))' $$work/run.log; then verdict=fails; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo "$(1): $$result, the test $$verdict and $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: unit-table-banks unit-table-banks-bad unit-table-banks-survivors
unit-table-banks: ## every table read and unskipped write enables exactly one bank, the right one, and reads return the written words
	$(call banks_test_run,good,passes)

unit-table-banks-bad: ## the bank test must fail on both banks read, a skipped write that enables a bank, four more faults and a short run
	$(call banks_test_run,both_read,fails)
	$(call banks_test_run,skip_write,fails)
	$(call banks_test_run,men_write,fails)
	$(call banks_test_run,no_write,fails)
	$(call banks_test_run,late_bank,fails)
	$(call banks_test_run,bypass_bank,fails)
	$(call banks_test_run,short,fails)

unit-table-banks-survivors: ## the bank test must fail on the wrapper mutants that the testbench leaves: the write skip stuck at 0 and the idle bank read
	$(call banks_test_run,skip_stuck,fails)
	$(call banks_test_run,idle_read,fails)
