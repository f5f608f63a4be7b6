# PROOF OF THE INDEX REGISTER WITHOUT RESET
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

RESET_SURVIVORS_BUILD ?= $(or $(BUILD),build)
RESET_SURVIVORS_DIR = $(RESET_SURVIVORS_BUILD)/proofs/reset_survivors
RESET_SURVIVORS_SRC = proofs/reset_survivors
RESET_SURVIVORS_TIMEOUT ?= 300

# BDD reachability is turned off (-V 0). On the 115 flops left after signal
# correspondence it blew up after 25 s, where PDR alone takes about a second.
RESET_SURVIVORS_ABC = read_aiger miter.aig; strash; scorr -c; fold; \
  dprove -b -r -m -f -i -j -V 0 -T $(RESET_SURVIVORS_TIMEOUT); print_status

# reset_survivor_case: case, copy, expected verdict, failing assertion of a refutation
define reset_survivor_case
	@work=$(RESET_SURVIVORS_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): the coefficient access unit against $(2) in $$work"; \
	cp rtl/ec_pkg.sv rtl/ec_coeff_access.sv $(RESET_SURVIVORS_SRC)/index_miter.sv $$work/src/ && \
	python3 $(RESET_SURVIVORS_SRC)/mutate.py rtl/ec_coeff_access.sv $(2) $$work/src/ec_coeff_access_mutant.sv \
	  --module ec_coeff_access_mutant && \
	(cd $$work && timeout $(RESET_SURVIVORS_TIMEOUT) $(YOSYS) -q -l miter.log -s $(abspath $(RESET_SURVIVORS_SRC)/miter.ys)) \
	  > /dev/null 2>&1 && \
	{ (cd $$work && timeout $$(( $(RESET_SURVIVORS_TIMEOUT) + 60 )) $(YOSYS_ABC) -c "$(RESET_SURVIVORS_ABC)") \
	  > $$work/run.log 2>&1; code=$$?; }; \
	grep -E 'constraints\.|UNSATISFIABLE|NOT EQUIVALENT|UNDECIDED|equivalent|asserted in frame|^Status' $$work/run.log | \
	  sed 's/^/$(1): /'; \
	output=$$(sed -n 's/^Output \([0-9]*\) of miter.*/\1/p' $$work/run.log); \
	name=none; \
	if [ -n "$$output" ]; then \
	  name=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["asserts"][int(sys.argv[2])][0].lstrip(chr(92)))' \
	    $$work/miter.ywa $$output); \
	  echo "$(1): output $$output is $$name"; fi; \
	verdict=none; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 1 ' $$work/run.log && [ -z "$$output" ]; then verdict=proved; fi; \
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 0 .*CEX' $$work/run.log && [ "$$name" = "$(or $(4),none)" ]; then \
	  verdict=refuted; fi; \
	if [ $$verdict = $(3) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(3) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
endef

# reset_survivor_count: cases
define reset_survivor_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(RESET_SURVIVORS_DIR)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: prove-reset-survivors prove-reset-survivors-bad
.PHONY: reset-survivor-index_no_reset reset-survivor-index_held_in_reset reset-survivor-bad_index_write_only

reset-survivor-index_no_reset:
	$(call reset_survivor_case,index_no_reset,index_no_reset,proved)

reset-survivor-index_held_in_reset:
	$(call reset_survivor_case,index_held_in_reset,index_held_in_reset,proved)

prove-reset-survivors: reset-survivor-index_no_reset reset-survivor-index_held_in_reset ## the index register of the coefficient access unit without its reset (survivor 28) changes no output of the unit
	$(call reset_survivor_count,index_no_reset index_held_in_reset)

# A read request that keeps the previous request's index must fail on the read data.
reset-survivor-bad_index_write_only:
	$(call reset_survivor_case,bad_index_write_only,index_write_only,refuted,coef_rdata_equal)

prove-reset-survivors-bad: reset-survivor-bad_index_write_only ## the index proof must refute an index register that loads on write requests alone
	$(call reset_survivor_count,bad_index_write_only)
