# UNIT TEST OF THE MEMORY TEST
# The test controller and the three table wrappers, with bank macros that
# carry one listed fault at a time. SIM comes from tools/tools.mk.
TABLE_TEST_BUILD ?= $(or $(BUILD),build)
TABLE_TEST_DIR = $(TABLE_TEST_BUILD)/unit/table_test
TABLE_TEST_TIMEOUT ?= 300
TABLE_TEST_RTL = rtl/ec_pkg.sv rtl/ec_clock_gate.sv rtl/ec_table_ram.sv rtl/ec_table_test.sv
TABLE_TEST_MODELS = tests/models/clock_gates.v tests/models/faulty_banks.sv
# Cases in the testbench's list, each of which must run and end as due.
TABLE_TEST_CASES = 37

# Bad cases: the last element's reads left out, elements 3 and 4 run up, the
# solid background alone, and a NEXT low compare that drops bit 29. Each must
# miss the listed fault that only it hides.
TABLE_TEST_FILE_no_element5 = rtl/ec_table_test.sv
TABLE_TEST_EDIT_no_element5 = s/assign test_read = march \&\& \(\(element_q == 3'd5\) \|\| \(pair_element \&\& !phase_q\)\);/assign test_read = march \&\& pair_element \&\& !phase_q;/
TABLE_TEST_FAILS_no_element5 = couple_below_fall_force1_next_high_high_code300_bit9: fail bits are 000000 where 100000 is due

# Two lines: the direction and the start code of elements 3 and 4.
TABLE_TEST_FILE_ascending = rtl/ec_table_test.sv
TABLE_TEST_EDIT_ascending = s/assign descending = \(element_q == 3'd3\) \|\| \(element_q == 3'd4\);/assign descending = 1'b0;/; \
  s/addr_q <= \(element_q == 3'd2 \|\| element_q == 3'd3\) \? LAST_CODE : '0;/addr_q <= '0;/
TABLE_TEST_LINES_ascending = 2
TABLE_TEST_FAILS_ascending = couple_above_rise_force1_echo_high_code286_bit3: fail bits are 000000 where 000010 is due

TABLE_TEST_FILE_solid_only = rtl/ec_table_test.sv
TABLE_TEST_EDIT_solid_only = s/assign last_op = element_end \&\& \(element_q == 3'd5\) \&\& background_q;/assign last_op = element_end \&\& (element_q == 3'd5);/
TABLE_TEST_FAILS_solid_only = bridge_and_next_low_low_code0_bits28_29: fail bits are 000000 where 000100 is due

TABLE_TEST_FILE_compare_bit29 = rtl/ec_table_test.sv
TABLE_TEST_EDIT_compare_bit29 = s/mismatch\[1\] = TABLE_DATA_W'\(read_next_low \^ expected\[NEXT_W-1:0\]\);/mismatch[1] = TABLE_DATA_W'(read_next_low[NEXT_W-2:0] ^ expected[NEXT_W-2:0]);/
TABLE_TEST_FAILS_compare_bit29 = stuck1_next_low_low_code100_bit29: fail bits are 000000 where 000100 is due

# The record's element taken one compare stage early, which differs only
# where the failing read ends the solid background.
TABLE_TEST_FILE_record_stage = rtl/ec_table_test.sv
TABLE_TEST_EDIT_record_stage = s/record_element_q <= element_s2_q;/record_element_q <= element_s1_q;/
TABLE_TEST_FAILS_record_stage = couple_below_fall_force1_next_low_high_code319_bit29: record has .* element 0 background 0 where .* element 5 background 0 is due

# table_test_run: case (good or a bad case's name), expected verdict (passes or fails)
define table_test_run
	@start=$$(date +%s); work=$(TABLE_TEST_DIR)/$(1); \
	rm -rf $$work; mkdir -p $$work/src && cp $(TABLE_TEST_RTL) $$work/src/ \
	$(if $(TABLE_TEST_FILE_$(1)),&& sed -E "$(TABLE_TEST_EDIT_$(1))" $(TABLE_TEST_FILE_$(1)) > $$work/src/$(notdir $(TABLE_TEST_FILE_$(1))) && \
	  changed=$$(diff $(TABLE_TEST_FILE_$(1)) $$work/src/$(notdir $(TABLE_TEST_FILE_$(1))) | grep -c '^>'); \
	  echo "$(1): the copy differs on $$changed lines"; test $$changed -eq $(or $(TABLE_TEST_LINES_$(1)),1)) && \
	{ timeout $(TABLE_TEST_TIMEOUT) $(SIM) --timescale 1ns/1ps $(TABLE_TEST_MODELS) \
	    $(addprefix $$work/src/,$(notdir $(TABLE_TEST_RTL))) tests/unit/table_test_tb.sv --top table_test_tb > $$work/run.log 2>&1; \
	  code=$$?; }; \
	grep -m1 'March edges out of order' $$work/run.log | sed 's/^/$(1): /'; \
	grep -E 'Error|ERROR' $$work/run.log | grep -v 'March edges out of order' | head -12 | sed 's/^/$(1): /'; \
	$(if $(TABLE_TEST_FAILS_$(1)),grep -m1 '$(TABLE_TEST_FAILS_$(1))' $$work/run.log | sed 's/^/$(1): stated: /';) \
	grep -E '^(TABLE|UNIT) ' $$work/run.log | sed 's/^/$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^UNIT PASS' $$work/run.log && \
	  grep -q '^TABLE TEST $(TABLE_TEST_CASES) cases run, $(TABLE_TEST_CASES) as due, 0 errors$$' $$work/run.log && \
	  [ $$(grep -c '^CASE .*, as due$$' $$work/run.log) = $(TABLE_TEST_CASES) ]; then verdict=passes; fi; \
	if [ "$${code:-none}" = 1 ] && grep -q '^UNIT FAIL' $$work/run.log && \
	  grep -q '$(TABLE_TEST_FAILS_$(1))' $$work/run.log; then verdict=fails; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo "$(1): $$result, the test $$verdict and $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: unit-table-test unit-table-test-bad
unit-table-test: ## the memory test finds every listed bank fault in its bank with the first-fail record that March C- gives
	$(call table_test_run,good,passes)

unit-table-test-bad: ## the memory test's unit test must fail on a left-out element, ascending elements only, one background, a dropped compare bit and an early record stage
	$(call table_test_run,no_element5,fails)
	$(call table_test_run,ascending,fails)
	$(call table_test_run,solid_only,fails)
	$(call table_test_run,compare_bit29,fails)
	$(call table_test_run,record_stage,fails)
