# EQUIVALENCE OF THE ROUTED NETLISTS
include tools/equiv.mk
EQUIV ?= $(error EQUIV is not set, include tools/tools.mk ahead of flow/equiv.mk)
THREADS ?= 4

# The checker refuses a path through a symbolic link, and build/ is one.
EQUIV_BUILD := $(or $(BUILD),build)
EQUIV_ROOT = $(shell realpath -m $(EQUIV_BUILD))/equiv

# SCAN
# The chains end on scan_out, which the RTL ties off, so it is compared in neither level.
# The chains are checked by the scan shift runs instead.
EQUIV_SCAN_OUTPUTS = scan_out

# PARTITION
ec_pair_NETLIST = $(EQUIV_BUILD)/ec_pair/final.v
ec_pair_SOURCES = $(PAIR_RTL)
# The SRAM Liberty has no function, so the macros are compared at their pins.
ec_pair_LIBS = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
ec_pair_BOXES =
ec_pair_CLOCKS = clk
ec_pair_STAGES = $(EQUIV_BUILD)/ec_pair/synth_stages
ec_pair_OPEN_PINS =

# TOP
# At the top the RTL feeds scan_in straight into each ec_pair, where the netlist
# feeds it from the top's own chain segment. The pin is left open in both.
greengage_ec_NETLIST = $(EQUIV_BUILD)/greengage_ec/final.v
greengage_ec_SOURCES = $(TOP_RTL)
greengage_ec_LIBS = $(CELL_LIB_SLOW)
greengage_ec_BOXES = ec_pair
greengage_ec_CLOCKS = clk_sym clk_mgmt clk_scan
greengage_ec_STAGES =
greengage_ec_OPEN_PINS = ec_pair.scan_in

# equiv_run: run name, level, held inputs, pulses, expected exit, netlist change
# Every step of a run is one shell line, so that a failed step still leaves a
# result for the closing count.
define equiv_run
	@work=$(EQUIV_ROOT)/$(1); rm -rf $$work; mkdir -p $$work/in; start=$$(date +%s); \
	echo "$(1): $($(2)_NETLIST) against its RTL in $$work"; \
	{ test -f $($(2)_NETLIST) || { echo "$(1): no $($(2)_NETLIST)"; false; }; } && \
	python3 scripts/netlist_copy.py $($(2)_NETLIST) $$work/in/final.v \
	  $(addprefix --drop-output ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --open-pin ,$($(2)_OPEN_PINS)) $(6) && \
	$(call EQUIV_REFERENCE,$$work/in/ref.v,$(2),$($(2)_LIBS),$($(2)_BOXES),$(EQUIV_SCAN_OUTPUTS),$($(2)_SOURCES)) \
	  > $$work/reference.log 2>&1 && \
	$(if $($(2)_OPEN_PINS),python3 scripts/netlist_copy.py $$work/in/ref.v $$work/in/ref.v \
	  $(addprefix --open-pin ,$($(2)_OPEN_PINS)) &&) \
	$(if $($(2)_STAGES),cp -r $($(2)_STAGES) $$work/in/stages &&) \
	$(call EQUIV_JOB,$$work/job.yaml,$(2),$($(2)_LIBS),$($(2)_CLOCKS),$(3),$(4),$(if $($(2)_STAGES),in/stages)) && \
	{ $(call EQUIV_RUN,$$work) > $$work/run.log 2>&1; code=$$?; } ; \
	$(EQUIV_VERDICT) $$work/run.log | sed 's/^/$(1): /'; \
	if [ "$${code:-none}" = "$(5)" ]; then result=pass; else result=fail; fi; \
	echo "$$result" > $$work/result; \
	echo "$(1): $$result, exit $${code:-none} where $(5) is expected, $$(( $$(date +%s) - start )) s"
endef

# equiv_count: run names
define equiv_count
	@passed=0; failed=0; \
	for run in $(1); do \
	  if [ "$$(cat $(EQUIV_ROOT)/$$run/result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: equiv-pair equiv-top equiv-bad

# Pulses on resets are checked with scan_mode held low. The scan bypass of the
# reset synchronizer is a kit mux, which may pulse while scan_mode changes, so
# the second run lets scan_mode move and looks for no pulses.
equiv-pair: ## prove the routed ec_pair equal to its RTL, in functional and in scan mode
	$(call equiv_run,pair_functional,ec_pair,scan_en=0 scan_mode=0,checked,$(EQUIV_EQUAL))
	$(call equiv_run,pair_scan_mode,ec_pair,scan_en=0,unchecked,$(EQUIV_EQUAL))
	$(call equiv_count,pair_functional pair_scan_mode)

# The top has three clocks, so pulses on clocks and resets go unchecked there.
equiv-top: ## prove the routed top equal to its RTL, ec_pair compared at its pins
	$(call equiv_run,top,greengage_ec,scan_en=0,unchecked,$(EQUIV_EQUAL))
	$(call equiv_count,top)

# One NAND of the routed partition becomes a NOR, and the check must find the difference.
equiv-bad: ## the partition check must reject a routed ec_pair with one gate changed
	$(call equiv_run,pair_bad,ec_pair,scan_en=0 scan_mode=0,checked,$(EQUIV_DIFFERENT),--swap sg13g2_nand2_1:sg13g2_nor2_1)
	$(call equiv_count,pair_bad)
