# PROOFS OF THE REFRESH DIGITS
SBY ?= sby
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

PROOF_BUILD ?= $(or $(BUILD),build)
REFRESH_DIGIT_DIR = $(PROOF_BUILD)/proofs/refresh_digit
REFRESH_DIGIT_SRC = proofs/refresh_digit
REFRESH_DIGIT_TIMEOUT ?= 900

# Signal correspondence under the constraints pairs the flops of the two
# copies and merges their datapaths. What is left goes to PDR alone, because
# with BMC, induction and retiming ahead of it the bad cases were seen to stall.
# Their first difference lies more than a hundred cycles after reset.
REFRESH_DIGIT_ABC = read_aiger miter.aig; strash; scorr -c; fold; \
  dprove -b -r -m -f -i -j -T $(REFRESH_DIGIT_TIMEOUT); print_status

# INVARIANT
# refresh_digit_invariant: case, copy (empty for the RTL), expected verdict, task of invariant.sby
# The prove task proves every bound by k-induction. The refute task searches
# 400 cycles for a trace that fails the claim alone.
define refresh_digit_invariant
	@work=$(REFRESH_DIGIT_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): digit bounds of $(or $(2),the RTL), task $(4), in $$work"; \
	cp rtl/ec_pkg.sv $(REFRESH_DIGIT_SRC)/digit_props.sv $(REFRESH_DIGIT_SRC)/digit_top.sv $$work/src/ && \
	cp $(REFRESH_DIGIT_SRC)/invariant.sby $$work/ && \
	$(if $(2),python3 $(REFRESH_DIGIT_SRC)/mutate.py rtl/ec_table_refresh.sv $(2) $$work/src/ec_table_refresh.sv, \
	  cp rtl/ec_table_refresh.sv $$work/src/) && \
	{ (cd $$work && timeout $(REFRESH_DIGIT_TIMEOUT) $(SBY) -f invariant.sby $(4)) > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'summary: +(successful|failed assertion|counterexample trace)|DONE' $$work/run.log | \
	  sed 's/^SBY [0-9:]* \[[a-z_]*\] /$(1): /'; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q 'DONE (PASS' $$work/run.log && \
	  grep -q 'summary: successful proof by k-induction' $$work/run.log; then verdict=proved; fi; \
	if [ "$${code:-none}" = 2 ] && grep -qE 'counterexample trace( \[basecase\])?:' $$work/run.log && \
	  grep -q 'failed assertion .*digit_3_below_3 .* step [0-9]' $$work/run.log; then verdict=refuted; fi; \
	if [ $$verdict = $(3) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(3) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
endef

# EQUIVALENCE
# refresh_digit_equivalence: case, copy, expected verdict
define refresh_digit_equivalence
	@work=$(REFRESH_DIGIT_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): the RTL against $(2) in $$work"; \
	cp rtl/ec_pkg.sv rtl/ec_table_refresh.sv $(REFRESH_DIGIT_SRC)/digit_props.sv $(REFRESH_DIGIT_SRC)/digit_miter.sv \
	  $$work/src/ && \
	python3 $(REFRESH_DIGIT_SRC)/mutate.py rtl/ec_table_refresh.sv $(2) $$work/src/ec_table_refresh_mutant.sv \
	  --module ec_table_refresh_mutant && \
	(cd $$work && timeout $(REFRESH_DIGIT_TIMEOUT) $(YOSYS) -q -l miter.log -s $(abspath $(REFRESH_DIGIT_SRC)/miter.ys)) \
	  > /dev/null 2>&1 && \
	{ (cd $$work && timeout $$(( $(REFRESH_DIGIT_TIMEOUT) + 60 )) $(YOSYS_ABC) -c "$(REFRESH_DIGIT_ABC)") \
	  > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'constraints\.|UNSATISFIABLE|NOT EQUIVALENT|UNDECIDED|asserted in frame|^Status' $$work/run.log | \
	  sed 's/^/$(1): /'; \
	output=$$(sed -n 's/^Output \([0-9]*\) of miter.*/\1/p' $$work/run.log); \
	if [ -n "$$output" ]; then \
	  name=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["asserts"][int(sys.argv[2])][0].lstrip(chr(92)))' \
	    $$work/miter.ywa $$output); \
	  echo "$(1): output $$output is $$name"; fi; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 1 ' $$work/run.log; then verdict=proved; fi; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 0 .*CEX' $$work/run.log && [ -n "$$output" ]; then \
	  verdict=refuted; fi; \
	if [ $$verdict = $(3) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(3) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
endef

# refresh_digit_count: cases
define refresh_digit_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(REFRESH_DIGIT_DIR)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: prove-refresh-digit prove-refresh-digit-bad
.PHONY: refresh-digit-invariant refresh-digit-constant_digit3 refresh-digit-stuck_digit3
.PHONY: refresh-digit-bad_last_437 refresh-digit-bad_constant_digit2 refresh-digit-bad_stuck_digit2
.PHONY: refresh-digit-bad_hold_keeps_digits

# Each case has a folder of its own, so the cases of one target can run side
# by side (make -j3).
refresh-digit-invariant:
	$(call refresh_digit_invariant,invariant,,proved,prove)

refresh-digit-constant_digit3:
	$(call refresh_digit_equivalence,constant_digit3,constant_digit3,proved)

refresh-digit-stuck_digit3:
	$(call refresh_digit_equivalence,stuck_digit3,stuck_digit3,proved)

# The equivalence runs take the digit bounds as constraints, so they stand
# only with the invariant run beside them.
prove-refresh-digit: refresh-digit-invariant refresh-digit-constant_digit3 refresh-digit-stuck_digit3 ## digit 3 of the refresh address stays below 3, also under the memory test's hold, so its two surviving mutants change no output
	$(call refresh_digit_count,invariant constant_digit3 stuck_digit3)

# The last address raised to 437 (3222 in base 5) lets digit 3 reach 3, and
# the same two changes on digit 2, which does reach 4, change the outputs. A
# hold that clears the address alone lets the digits run on past 312.
refresh-digit-bad_last_437:
	$(call refresh_digit_invariant,bad_last_437,last_437,refuted,prove)

refresh-digit-bad_hold_keeps_digits:
	$(call refresh_digit_invariant,bad_hold_keeps_digits,hold_keeps_digits,refuted,refute)

refresh-digit-bad_constant_digit2:
	$(call refresh_digit_equivalence,bad_constant_digit2,constant_digit2,refuted)

refresh-digit-bad_stuck_digit2:
	$(call refresh_digit_equivalence,bad_stuck_digit2,stuck_digit2,refuted)

REFRESH_DIGIT_BAD_CASES = bad_last_437 bad_constant_digit2 bad_stuck_digit2 bad_hold_keeps_digits

prove-refresh-digit-bad: $(addprefix refresh-digit-,$(REFRESH_DIGIT_BAD_CASES)) ## the digit proofs must refute a raised last address, both changes moved to digit 2 and a hold that keeps the digits
	$(call refresh_digit_count,$(REFRESH_DIGIT_BAD_CASES))
