# PROOF OF THE REFRESH WRITE SKIP
SBY ?= sby

WRITE_SKIP_BUILD ?= $(or $(BUILD),build)
WRITE_SKIP_DIR = $(WRITE_SKIP_BUILD)/proofs/write_skip
WRITE_SKIP_SRC = proofs/write_skip
WRITE_SKIP_TIMEOUT ?= 600
WRITE_SKIP_RTL = rtl/ec_pkg.sv rtl/ec_clock_gate.sv rtl/ec_coef_word.sv rtl/ec_reset_sync.sv rtl/ec_lms_error.sv \
  rtl/ec_coeff_access.sv rtl/ec_table_coeffs.sv rtl/ec_tail.sv rtl/ec_table_refresh.sv rtl/ec_table_ram.sv \
  rtl/ec_table_read.sv rtl/ec_table_test.sv rtl/ec_estimate.sv rtl/ec_pair.sv
WRITE_SKIP_MODELS = tests/models/clock_gates.v
WRITE_SKIP_CLAIM = echo_kept next_low_kept next_high_kept echo_current next_low_current next_high_current

# write_skip_case: case, task of skip.sby, copy (empty for the RTL), expected verdict, names
# The verdict is read from the log alone. A case is proved by k-induction,
# covered when every named cover is reached, or refuted when the bounded
# search fails one of the named assertions with a trace. A time-out, a crash
# or any other ending is no verdict.
define write_skip_case
	@work=$(WRITE_SKIP_DIR)/$(1); rm -rf $$work; mkdir -p $$work/src; start=$$(date +%s); \
	echo "$(1): task $(2) on $(or $(3),the RTL) in $$work"; \
	cp $(WRITE_SKIP_RTL) $(WRITE_SKIP_MODELS) $(WRITE_SKIP_SRC)/skip_top.sv $(WRITE_SKIP_SRC)/skip_steps.v $$work/src/ && \
	cp $(WRITE_SKIP_SRC)/skip.sby $$work/ && \
	$(if $(3),python3 $(WRITE_SKIP_SRC)/mutate.py rtl $(3) $$work/src &&) \
	{ (cd $$work && timeout $(WRITE_SKIP_TIMEOUT) $(SBY) -f skip.sby $(2)) > $$work/run.log 2>&1; code=$$?; }; \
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
	  grep -qE "summary: +failed assertion write_skip_top\.($(subst $(eval) ,|,$(strip $(5)))) at .* step [0-9]+" \
	    $$work/run.log; then verdict=refuted; fi; \
	if [ $$verdict = $(4) ]; then result=pass; else result=fail; fi; \
	echo $$result > $$work/result; \
	echo "$(1): $$result, $$verdict where $(4) is expected, exit $${code:-none}, $$(( $$(date +%s) - start )) s"
endef

# write_skip_count: cases
define write_skip_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(WRITE_SKIP_DIR)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: prove-write-skip prove-write-skip-bad
.PHONY: write-skip-invariant write-skip-margin_314 write-skip-cover write-skip-reach_319 write-skip-reach_320
.PHONY: write-skip-bad_quiet_300 write-skip-bad_quiet_313 write-skip-bad_load_without_write

# Each case has a folder of its own, so the cases of one target can run side
# by side (make -j3). The two reach cases are bounded searches over 640 edges
# of the plain run, which report a reached goal as a failed assertion.
write-skip-invariant:
	$(call write_skip_case,invariant,prove,,proved)

# The skip after 314 quiet edges is still safe, and the bad cases refute 313.
write-skip-margin_314:
	$(call write_skip_case,margin_314,prove,quiet_314,proved)

write-skip-cover:
	$(call write_skip_case,cover,cover,,covered,lms_load_at_1 config_write_at_2 reset_at_3 count_after_stop \
	  test_writes_address)

write-skip-reach_319:
	$(call write_skip_case,reach_319,reach_319,,refuted,unreached_load_at_319)

write-skip-reach_320:
	$(call write_skip_case,reach_320,reach_320,,refuted,unreached_load_at_320_after_skip)

prove-write-skip: write-skip-invariant write-skip-margin_314 write-skip-cover write-skip-reach_319 write-skip-reach_320 ## a skipped refresh write never leaves a stale table word, by induction, with its covers
	$(call write_skip_count,invariant margin_314 cover reach_319 reach_320)

# The skip after 300 or 313 quiet edges, and load flags without the
# configuration write strobes, must each fail the claim on a trace from reset.
write-skip-bad_quiet_300:
	$(call write_skip_case,bad_quiet_300,refute,quiet_300,refuted,$(WRITE_SKIP_CLAIM))

write-skip-bad_quiet_313:
	$(call write_skip_case,bad_quiet_313,refute,quiet_313,refuted,$(WRITE_SKIP_CLAIM))

write-skip-bad_load_without_write:
	$(call write_skip_case,bad_load_without_write,refute,load_without_write,refuted,$(WRITE_SKIP_CLAIM))

prove-write-skip-bad: write-skip-bad_quiet_300 write-skip-bad_quiet_313 write-skip-bad_load_without_write ## the write skip proof must refute an early skip and a configuration write that keeps the count
	$(call write_skip_count,bad_quiet_300 bad_quiet_313 bad_load_without_write)
