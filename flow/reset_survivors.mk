# PROOFS OF THE REGISTERS WITHOUT RESET
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

RESET_SURVIVORS_BUILD ?= $(or $(BUILD),build)
RESET_SURVIVORS_DIR = $(RESET_SURVIVORS_BUILD)/proofs/reset_survivors
RESET_SURVIVORS_SRC = proofs/reset_survivors
RESET_SURVIVORS_TIMEOUT ?= 300

# UNITS
# index: the coefficient access unit alone. chain: the table read and the
# estimates behind the partition's reset synchronizer, up to the est outputs.
RESET_SURVIVORS_UNIT_index = ec_coeff_access
RESET_SURVIVORS_RTL_index = rtl/ec_pkg.sv rtl/ec_coeff_access.sv
RESET_SURVIVORS_READ_index = read_slang --top index_miter src/ec_pkg.sv src/ec_coeff_access.sv \
  src/ec_coeff_access_mutant.sv src/index_miter.sv

RESET_SURVIVORS_UNIT_chain = ec_table_read
RESET_SURVIVORS_RTL_chain = rtl/ec_pkg.sv rtl/ec_reset_sync.sv rtl/ec_table_read.sv rtl/ec_estimate.sv
RESET_SURVIVORS_READ_chain = read_slang --top chain_miter -G SCAN_FREE=$(1) src/ec_pkg.sv src/ec_reset_sync.sv \
  src/ec_table_read.sv src/ec_table_read_mutant.sv src/ec_estimate.sv src/chain_miter.sv

RESET_SURVIVORS_UNIT_start = ec_table_test
RESET_SURVIVORS_RTL_start = rtl/ec_pkg.sv rtl/ec_reset_sync.sv rtl/ec_clock_gate.sv rtl/ec_table_test.sv tests/models/clock_gates.v
RESET_SURVIVORS_READ_start = read_slang --top start_miter -G START_FREE=$(1) src/ec_pkg.sv src/ec_reset_sync.sv \
  src/clock_gates.v src/ec_clock_gate.sv src/ec_table_test.sv src/ec_table_test_mutant.sv src/start_miter.sv

# BDD reachability is turned off (-V 0). On the index miter's 115 flops left
# after signal correspondence it blew up after 25 s, where PDR alone takes a second.
RESET_SURVIVORS_ABC = read_aiger miter.aig; strash; scorr -c; fold; \
  dprove -b -r -m -f -i -j -V 0 -T $(RESET_SURVIVORS_TIMEOUT); print_status

# reset_survivor_case: case, unit, copy, expected verdict, failing assertion of a refutation, scan_mode free (0 or 1)
define reset_survivor_case
	@work=$(RESET_SURVIVORS_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): $(RESET_SURVIVORS_UNIT_$(2)) against $(3) in $$work"; \
	cp $(RESET_SURVIVORS_RTL_$(2)) $(RESET_SURVIVORS_SRC)/$(2)_miter.sv $$work/src/ && \
	python3 $(RESET_SURVIVORS_SRC)/mutate.py rtl/$(RESET_SURVIVORS_UNIT_$(2)).sv $(3) \
	  $$work/src/$(RESET_SURVIVORS_UNIT_$(2))_mutant.sv --module $(RESET_SURVIVORS_UNIT_$(2))_mutant && \
	(cd $$work && timeout $(RESET_SURVIVORS_TIMEOUT) $(YOSYS) -q -l miter.log \
	  -p "$(call RESET_SURVIVORS_READ_$(2),$(or $(6),0)); script $(abspath $(RESET_SURVIVORS_SRC)/miter.ys)") \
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
	if [ "$${code:-none}" = 0 ] && grep -q '^Status = 0 .*CEX' $$work/run.log && [ "$$name" = "$(or $(5),none)" ]; then \
	  verdict=refuted; fi; \
	if [ $$verdict = $(4) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(4) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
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

RESET_SURVIVORS_CASES = index_no_reset index_held_in_reset stage1_no_reset start_no_reset
RESET_SURVIVORS_BAD_CASES = bad_index_write_only bad_stage1_reset_8 bad_stage1_scan_mode bad_start_reset_1 bad_start_free

.PHONY: prove-reset-survivors prove-reset-survivors-bad
.PHONY: $(addprefix reset-survivor-,$(RESET_SURVIVORS_CASES) $(RESET_SURVIVORS_BAD_CASES))

# Each case has a folder of its own, so the cases of one target can run side
# by side (make -j3).
reset-survivor-index_no_reset:
	$(call reset_survivor_case,index_no_reset,index,index_no_reset,proved)

reset-survivor-index_held_in_reset:
	$(call reset_survivor_case,index_held_in_reset,index,index_held_in_reset,proved)

reset-survivor-stage1_no_reset:
	$(call reset_survivor_case,stage1_no_reset,chain,stage1_no_reset,proved)

reset-survivor-start_no_reset:
	$(call reset_survivor_case,start_no_reset,start,start_no_reset,proved)

prove-reset-survivors: $(addprefix reset-survivor-,$(RESET_SURVIVORS_CASES)) ## the partition's survivors 28 (index register) and 23 (NEXT chain word) without reset change no output, in the functional modes
	$(call reset_survivor_count,$(RESET_SURVIVORS_CASES))

# An index that loads on write requests alone must fail on the read data, and
# the chain word reset to 8 on est_next1. Survivor 23 with scan_mode free must
# be refuted too, because the scan bypass of the reset synchronizer lets a
# reset pulse meet no clock edge.
reset-survivor-bad_index_write_only:
	$(call reset_survivor_case,bad_index_write_only,index,index_write_only,refuted,coef_rdata_equal)

reset-survivor-bad_stage1_reset_8:
	$(call reset_survivor_case,bad_stage1_reset_8,chain,stage1_reset_8,refuted,est_next1_equal)

reset-survivor-bad_stage1_scan_mode:
	$(call reset_survivor_case,bad_stage1_scan_mode,chain,stage1_no_reset,refuted,est_next1_equal,1)

# The start register reset to 1 must fail on restart. Without reset it must be
# refuted once the start pin may rise in reset: the top's rules on its start
# register are what keep the register's reset value from showing.
reset-survivor-bad_start_reset_1:
	$(call reset_survivor_case,bad_start_reset_1,start,start_reset_1,refuted,restart_equal)

reset-survivor-bad_start_free:
	$(call reset_survivor_case,bad_start_free,start,start_no_reset,refuted,restart_equal,1)

prove-reset-survivors-bad: $(addprefix reset-survivor-,$(RESET_SURVIVORS_BAD_CASES)) ## the survivor proofs must refute a write-only index, a chain word reset to 8, and survivor 23 with scan_mode free
	$(call reset_survivor_count,$(RESET_SURVIVORS_BAD_CASES))
