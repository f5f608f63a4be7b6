# PROOF AND UNIT TEST OF THE COEFFICIENT GATING
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/coef_gating.mk)
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

COEF_GATING_BUILD ?= $(or $(BUILD),build)
COEF_GATING_DIR = $(COEF_GATING_BUILD)/proofs/coef_gating
COEF_GATING_SRC = proofs/coef_gating
COEF_GATING_TIMEOUT ?= 600
COEF_GATING_RTL = rtl/ec_pkg.sv rtl/ec_clock_gate.sv rtl/ec_coef_word.sv rtl/ec_table_coeffs.sv rtl/ec_tail.sv
COEF_GATING_MODELS = tests/models/clock_gates.v

# The bad case drops the most negative term from every enable of the two units. The
# copy must differ from the RTL on exactly three lines, or the case means nothing.
COEF_GATING_DROP = sed -E 's/ \|\| \([a-z_]+ \&\& [a-z_]+\[[^]]*\] == [A-Z_]+\)//'

# coef_gating_sources: folder, case (good or bad)
define coef_gating_sources
rm -rf $(1); mkdir -p $(1)/src && cp $(COEF_GATING_RTL) $(COEF_GATING_MODELS) $(1)/src/ \
	$(if $(filter bad,$(2)),&& for unit in ec_table_coeffs ec_tail; do \
	  $(COEF_GATING_DROP) rtl/$$unit.sv > $(1)/src/$$unit.sv; done && \
	  changed=$$(cat rtl/ec_table_coeffs.sv rtl/ec_tail.sv | diff - <(cat $(1)/src/ec_table_coeffs.sv $(1)/src/ec_tail.sv) | grep -c '^>'); \
	  echo "$(2): the copy differs on $$changed lines"; test $$changed -eq 3)
endef

# PROOF
# Signal correspondence pairs every register of release 1.2 with its gated copy and
# proves the pairs equal by induction. dprove settles what is left.
COEF_GATING_ABC = read_aiger miter.aig; strash; scorr; print_stats; \
  dprove -b -r -m -f -i -j -T $(COEF_GATING_TIMEOUT); print_status

# coef_gating_proof: case, expected verdict
define coef_gating_proof
	@start=$$(date +%s); work=$(COEF_GATING_DIR)/$(1); \
	$(call coef_gating_sources,$$work,$(1)) && \
	cp $(COEF_GATING_SRC)/*.sv $$work/src/ && \
	echo "$(1): release 1.2 against the gated units in $$work" && \
	(cd $$work && timeout $(COEF_GATING_TIMEOUT) $(YOSYS) -q -l miter.log -s $(abspath $(COEF_GATING_SRC)/miter.ys)) \
	  > /dev/null 2>&1 && \
	{ (cd $$work && timeout $$(( $(COEF_GATING_TIMEOUT) + 60 )) $(YOSYS_ABC) -c "$(COEF_GATING_ABC)") \
	  > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'UNSATISFIABLE|NOT EQUIVALENT|UNDECIDED|asserted in frame|^Status|lat =' $$work/run.log | \
	  sed -e 's/\x1b\[[0-9;]*m//g' -e 's/^/$(1): /'; \
	output=$$(sed -n 's/^Output \([0-9]*\) of miter.*/\1/p' $$work/run.log); \
	if [ -n "$$output" ]; then \
	  name=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["asserts"][int(sys.argv[2])][0].lstrip(chr(92)))' \
	    $$work/miter.ywa $$output); \
	  echo "$(1): output $$output is $$name"; fi; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 1 ' $$work/run.log; then verdict=proved; fi; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 0 .*CEX' $$work/run.log && [ -n "$$output" ]; then \
	  verdict=refuted; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: prove-coef-gating prove-coef-gating-bad
prove-coef-gating: ## the gated coefficient units equal release 1.2's at every register, from reset
	$(call coef_gating_proof,good,proved)

prove-coef-gating-bad: ## the proof must refute the gated units without the most negative term in their enables
	$(call coef_gating_proof,bad,refuted)

# UNIT TEST
COEF_MIN_DIR = $(COEF_GATING_BUILD)/unit/coef_min
COEF_MIN_TIMEOUT ?= 120

# coef_min_run: case, expected result
define coef_min_run
	@start=$$(date +%s); work=$(COEF_MIN_DIR)/$(1); \
	$(call coef_gating_sources,$$work,$(1)) && \
	{ timeout $(COEF_MIN_TIMEOUT) $(SIM) --timescale 1ns/1ps $$work/src/ec_pkg.sv $$work/src/clock_gates.v \
	    $$work/src/ec_clock_gate.sv $$work/src/ec_coef_word.sv $$work/src/ec_table_coeffs.sv $$work/src/ec_tail.sv \
	    tests/unit/coef_min_tb.sv --top coef_min_tb > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'ERROR|passed, .* failed|UNIT' $$work/run.log | sed 's/^/$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^UNIT PASS' $$work/run.log; then verdict=passes; fi; \
	if [ "$${code:-none}" = 1 ] && grep -q '^UNIT FAIL' $$work/run.log && \
	  grep -q 'echo tap 0 reads 0x80000 where 0x80001' $$work/run.log; then verdict=fails; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo "$(1): $$result, the test $$verdict and $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: unit-coef-min unit-coef-min-bad
unit-coef-min: ## words written to the most negative value saturate at an update edge with a zero step
	$(call coef_min_run,good,passes)

unit-coef-min-bad: ## the unit test must fail on the gated units without the most negative term
	$(call coef_min_run,bad,fails)

# RAIL TEST
# Words written next to both rails and moved once. Its bad cases are the tail's
# saturation compares with the upper limit's bit 6 inverted, and with bit 13 of the
# sum dropped from the lower compare; each copy must differ from the RTL on one line.
COEF_RAILS_DIR = $(COEF_GATING_BUILD)/unit/coef_rails
COEF_RAILS_MUTANT_limit_bit6 = s/if \(sum > COEF_MAX\) begin/if (sum > (COEF_MAX ^ 64)) begin/
COEF_RAILS_MUTANT_sum_bit13 = s/end else if \(sum < -COEF_MAX\) begin/end else if (signed'({sum[ECHO_COEF_W:14], 1'b0, sum[12:0]}) < -COEF_MAX) begin/

# coef_rails_run: case (good or a mutant's name), expected result
define coef_rails_run
	@start=$$(date +%s); work=$(COEF_RAILS_DIR)/$(1); \
	rm -rf $$work; mkdir -p $$work/src && cp $(COEF_GATING_RTL) $(COEF_GATING_MODELS) $$work/src/ \
	$(if $(COEF_RAILS_MUTANT_$(1)),&& sed -E "$(COEF_RAILS_MUTANT_$(1))" rtl/ec_tail.sv > $$work/src/ec_tail.sv && \
	  changed=$$(diff rtl/ec_tail.sv $$work/src/ec_tail.sv | grep -c '^>'); \
	  echo "$(1): the copy differs on $$changed lines"; test $$changed -eq 1) && \
	{ timeout $(COEF_MIN_TIMEOUT) $(SIM) --timescale 1ns/1ps $$work/src/ec_pkg.sv $$work/src/clock_gates.v \
	    $$work/src/ec_clock_gate.sv $$work/src/ec_coef_word.sv $$work/src/ec_table_coeffs.sv $$work/src/ec_tail.sv \
	    tests/unit/coef_rails_tb.sv --top coef_rails_tb > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'ERROR|passed, .* failed|UNIT' $$work/run.log | sed 's/^/$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^UNIT PASS' $$work/run.log; then verdict=passes; fi; \
	if [ "$${code:-none}" = 1 ] && grep -q '^UNIT FAIL' $$work/run.log && \
	  grep -q 'tail tap 8 reads' $$work/run.log; then verdict=fails; fi; \
	if [ $$verdict = $(2) ]; then result=pass; else result=fail; fi; \
	echo "$(1): $$result, the test $$verdict and $(2) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"; \
	test $$result = pass
endef

.PHONY: unit-coef-rails unit-coef-rails-bad
unit-coef-rails: ## words next to both rails saturate, or not, after one LMS move
	$(call coef_rails_run,good,passes)

unit-coef-rails-bad: ## the rail test must fail on the tail with either saturation compare changed
	$(call coef_rails_run,limit_bit6,fails)
	$(call coef_rails_run,sum_bit13,fails)

# SURVIVORS OF THE MUTATION TEST
# Release 2.0's mutation test ran a testbench that could not gain a test. Each of
# its survivors in the coefficient units is written by scripts/coef_survivors.py as a copy of
# the units changed in the one word it names, and must fail the unit test of
# most negative words (min) or the rail test (rails), or be proved equal to
# release 1.2's units (proved). The bad cases are the unchanged RTL held to
# fail the unit test, and a word-changing copy held to be proved equal.
COEF_SURVIVORS_DIR = $(COEF_GATING_BUILD)/unit/coef_survivors

COEF_SURVIVOR_JOBS ?= 4

# coef_survivor_cases: folder of copies. The cases run side by side, each into
# its own result file, and are summed in the list's order.
define coef_survivor_cases
	@test -s $(1)/list.tsv || { echo "no survivor cases in $(1)/list.tsv"; exit 1; }
	@rm -f $(1)/*/result
	@cut -f1 $(1)/list.tsv | xargs -P $(COEF_SURVIVOR_JOBS) -I NAME \
	  $(MAKE) --no-print-directory coef-survivor-one CASES=$(1) CASE=NAME > /dev/null
	@failed=0; total=0; \
	while IFS=$$'\t' read -r name expect text; do \
	  total=$$((total + 1)); \
	  if [ -s $(1)/$$name/result ]; then line=$$(cat $(1)/$$name/result); else line="FAIL  $$name: no result"; fi; \
	  case $$line in pass*) ;; *) failed=$$((failed + 1)) ;; esac; \
	  echo "$$line ($$text)"; \
	done < $(1)/list.tsv; \
	echo "$$((total - failed)) of $$total survivor cases as expected"; \
	test $$failed = 0
endef

.PHONY: coef-survivor-one
coef-survivor-one:
	@work=$(CASES)/$(CASE); expect=$$(awk -F'\t' '$$1 == "$(CASE)" {print $$2}' $(CASES)/list.tsv); \
	case $$expect in \
	  min|rails) \
	    { timeout $(COEF_MIN_TIMEOUT) $(SIM) --timescale 1ns/1ps $$work/ec_pkg.sv $$work/clock_gates.v \
	        $$work/ec_clock_gate.sv $$work/ec_coef_word.sv $$work/ec_table_coeffs.sv $$work/ec_tail.sv \
	        tests/unit/coef_$${expect}_tb.sv --top coef_$${expect}_tb > $$work/run.log 2>&1; code=$$?; }; \
	    if [ $$code = 1 ] && grep -q '^UNIT FAIL' $$work/run.log; then seen="the $$expect test fails"; ok=1; \
	    elif [ $$code = 0 ] && grep -q '^UNIT PASS' $$work/run.log; then seen="the $$expect test passes"; ok=0; \
	    else seen="the $$expect test did not finish (exit $$code)"; ok=0; fi ;; \
	  proved) \
	    mkdir -p $$work/proof/src && cp $$work/*.sv $$work/clock_gates.v $(COEF_GATING_SRC)/*.sv $$work/proof/src/ && \
	    (cd $$work/proof && timeout $(COEF_GATING_TIMEOUT) $(YOSYS) -q -l miter.log -s $(abspath $(COEF_GATING_SRC)/miter.ys)) \
	      > /dev/null 2>&1; \
	    { (cd $$work/proof && timeout $$(( $(COEF_GATING_TIMEOUT) + 60 )) $(YOSYS_ABC) -c "$(COEF_GATING_ABC)") \
	        > $$work/run.log 2>&1; code=$$?; }; \
	    if [ $$code = 0 ] && grep -q '^Status = 1 ' $$work/run.log; then seen="proved equal to release 1.2"; ok=1; \
	    elif [ $$code = 0 ] && grep -q '^Status = 0 .*CEX' $$work/run.log; then seen="refuted"; ok=0; \
	    else seen="the proof did not finish (exit $$code)"; ok=0; fi ;; \
	  *) seen="unknown expectation '$$expect'"; ok=0 ;; \
	esac; \
	if [ $$ok = 1 ]; then verdict=pass; else verdict=FAIL; fi; \
	echo "$$verdict  $(CASE): $$seen" > $$work/result

.PHONY: coef-survivors coef-survivors-bad
coef-survivors: ## each surviving mutant of the coefficient units fails the unit or rail test, or is proved equal to release 1.2
	python3 scripts/coef_survivors.py --write $(COEF_SURVIVORS_DIR)/cases
	$(call coef_survivor_cases,$(COEF_SURVIVORS_DIR)/cases)

coef-survivors-bad: ## the survivor check must reject the unchanged RTL as a failing case and a word-changing copy as equal
	python3 scripts/coef_survivors.py --write $(COEF_SURVIVORS_DIR)/bad --bad
	@if $(MAKE) --no-print-directory coef-survivor-cases CASES=$(COEF_SURVIVORS_DIR)/bad > $(COEF_SURVIVORS_DIR)/bad.log 2>&1; then \
	  cat $(COEF_SURVIVORS_DIR)/bad.log; echo "coef-survivors passed its bad cases"; exit 1; fi
	@grep -E '^(pass|FAIL) ' $(COEF_SURVIVORS_DIR)/bad.log
	@test $$(grep -c '^FAIL ' $(COEF_SURVIVORS_DIR)/bad.log) = 2 || { echo "coef-survivors did not fail both bad cases"; exit 1; }
	@echo "coef-survivors rejects both bad cases"

.PHONY: coef-survivor-cases
coef-survivor-cases:
	$(call coef_survivor_cases,$(CASES))
