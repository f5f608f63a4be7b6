# PROOFS OF THE TABLE BANKS
SBY ?= sby

TABLE_BANKS_BUILD ?= $(or $(BUILD),build)
TABLE_BANKS_DIR = $(TABLE_BANKS_BUILD)/proofs/table_banks
TABLE_BANKS_SRC = proofs/table_banks
TABLE_BANKS_TIMEOUT ?= 600
TABLE_BANKS_RTL = rtl/ec_pkg.sv rtl/ec_clock_gate.sv rtl/ec_coef_word.sv rtl/ec_reset_sync.sv rtl/ec_lms_error.sv \
  rtl/ec_coeff_access.sv rtl/ec_table_coeffs.sv rtl/ec_tail.sv rtl/ec_table_refresh.sv rtl/ec_table_ram.sv \
  rtl/ec_table_read.sv rtl/ec_table_test.sv rtl/ec_estimate.sv rtl/ec_pair.sv rtl/ec_symbol_dist.sv
TABLE_BANKS_MODELS = tests/models/clock_gates.v
TABLE_BANKS_HARNESS = ec_table_ram_rel21.sv bank_models.sv bank_miter.sv read_bound.sv fold_top.sv symbol_top.sv \
  test_bound.sv test_top.sv solver_steps.v banks.sby

# table_banks_case: case, task of banks.sby, copy (empty for the RTL), expected verdict, names
# The verdict is read from the log alone. A case is proved by k-induction,
# covered when every named cover is reached, or refuted when the first
# assertion of the trace from the start (not of an induction step) is one of
# the named. A time-out, a crash or any other ending is no verdict.
define table_banks_case
	@work=$(TABLE_BANKS_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): task $(2) on $(or $(3),the RTL) in $$work"; \
	cp $(TABLE_BANKS_RTL) $(TABLE_BANKS_MODELS) $(addprefix $(TABLE_BANKS_SRC)/,$(TABLE_BANKS_HARNESS)) $$work/src/ && \
	mv $$work/src/banks.sby $$work/ && \
	$(if $(3),python3 $(TABLE_BANKS_SRC)/mutate.py rtl $(3) $$work/src &&) \
	{ (cd $$work && timeout $(TABLE_BANKS_TIMEOUT) $(SBY) -f banks.sby $(2)) > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'summary: +(successful|failed assertion)|Reached cover|Unreached cover|DONE' $$work/run.log | \
	  sed 's/^SBY [0-9:]* \[[a-z_0-9]*\] /$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$work/run.log && \
	  grep -q 'summary: successful proof by k-induction' $$work/run.log; then verdict=proved; fi; \
	if [ "$${code:-none}" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$work/run.log && \
	  ! grep -q 'Unreached cover' $$work/run.log && [ -n "$(5)" ]; then \
	  verdict=covered; \
	  for name in $(5); do grep -qE "Reached cover statement .* $$name$$" $$work/run.log || verdict=none; done; fi; \
	if [ "$${code:-none}" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $$work/run.log && [ -n "$(5)" ] && \
	  awk '/summary: +counterexample trace( \[basecase\])?: /{getline; print}' $$work/run.log | \
	    grep -qE "failed assertion [^ ]*[.]($(subst $(eval) ,|,$(strip $(5)))) at "; then verdict=refuted; fi; \
	if [ $$verdict = $(4) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(4) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
endef

# table_banks_count: cases
define table_banks_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(TABLE_BANKS_DIR)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

TABLE_BANKS_CASES = fold_bound symbol_path test_bound equal_32 equal_30 cover_32
TABLE_BANKS_BAD_CASES = bad_unbounded bad_bank_bit_7 bad_bank_bit_reset bad_fold_positive bad_illegal_kept \
  bad_test_last_320

.PHONY: prove-table-banks prove-table-banks-bad
.PHONY: $(addprefix table-banks-,$(TABLE_BANKS_CASES) $(TABLE_BANKS_BAD_CASES))

# Each case has a folder of its own, so the cases of one target can run side
# by side (make -j3).
table-banks-fold_bound:
	$(call table_banks_case,fold_bound,fold_prove,,proved)

table-banks-symbol_path:
	$(call table_banks_case,symbol_path,symbols_prove,,proved)

table-banks-test_bound:
	$(call table_banks_case,test_bound,test_prove,,proved)

table-banks-equal_32:
	$(call table_banks_case,equal_32,equal_32,,proved)

table-banks-equal_30:
	$(call table_banks_case,equal_30,equal_30,,proved)

table-banks-cover_32:
	$(call table_banks_case,cover_32,cover_32,,covered,low_word_read_back high_word_read_back read_meets_write)

prove-table-banks: $(addprefix table-banks-,$(TABLE_BANKS_CASES)) ## the fold gives codes up to 312, the memory test codes up to 319, and the banked table wrapper reads as release 2.1's at every capture
	$(call table_banks_count,$(TABLE_BANKS_CASES))

# Codes above 312, a bank chosen by code bit 7, a bank bit reset with the
# capture register, a fold of the wrong half, a symbol register that keeps
# illegal codes and a memory test that runs up to code 320 must each fail the
# claim on a trace from the start.
table-banks-bad_unbounded:
	$(call table_banks_case,bad_unbounded,unbounded_32,,refuted,read_data_equal)

table-banks-bad_bank_bit_7:
	$(call table_banks_case,bad_bank_bit_7,refute_32,bank_bit_7,refuted,read_data_equal)

table-banks-bad_bank_bit_reset:
	$(call table_banks_case,bad_bank_bit_reset,refute_32,bank_bit_reset,refuted,read_data_equal)

table-banks-bad_fold_positive:
	$(call table_banks_case,bad_fold_positive,fold_refute,fold_positive,refuted,read_addr_in_table)

table-banks-bad_illegal_kept:
	$(call table_banks_case,bad_illegal_kept,symbols_refute,illegal_kept,refuted,read_addr_in_table)

table-banks-bad_test_last_320:
	$(call table_banks_case,bad_test_last_320,test_refute,test_last_320,refuted,test_addr_in_banks)

prove-table-banks-bad: $(addprefix table-banks-,$(TABLE_BANKS_BAD_CASES)) ## the table bank proofs must refute codes above 312, a wrong bank bit, a reset bank bit, a wrong fold, illegal symbols and test codes up to 320
	$(call table_banks_count,$(TABLE_BANKS_BAD_CASES))
