# METAL-ONLY ECO AT THE TOP

# PATCHED COPY
# The release's sources stay as they are. The ECO's changes to the RTL, the
# model, the testbench, the own tests and the documents are patches in eco/,
# applied in name order to a copy under build/eco.
ECO_SRC ?= $(or $(BUILD),build)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(RTL_ALL) model/ec_model.sv tb/tb.sv doc/spec.rst doc/interface.rst \
  $(sort $(wildcard tests/replay/*))

$(ECO_SRC)/copy.stamp: FORCE
	$(call write_stamp,true,eco copy,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/copy.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied ## copy the sources and apply the ECO's patches in eco/

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence and files.synth of the ECO's sign-off.
ECO_DIR ?= $(or $(BUILD),build)/greengage_ec_eco
ECO_TOP_RTL = $(TOP_RTL:%=$(ECO_SRC)/%)
ECO_SYNTH = LEVEL=greengage_ec BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_TOP_RTL)" SDC_FILE=constraints/greengage_ec.func.sdc \
  PAIR_VIEW=$(PAIR_VIEW) THREADS=$(THREADS) $(SYNTH)
ECO_SYNTH_INPUTS = $(ECO_TOP_RTL) constraints/greengage_ec.func.sdc tools/synth.tcl tools/tools.mk $(CELL_LIB_SLOW) \
  $(TECH_LEF) $(CELL_LEF) $(WIRE_RC) constraints/clock_budget.tcl $(wildcard $(PAIR_VIEW))

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(SYNTH_VERSION),$(ECO_SYNTH),$(ECO_SYNTH_INPUTS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	rm -rf $(@D)/synth_stages
	$(ECO_SYNTH) 2>&1 | tee $(@D)/synth.log
	$(SYNTH_ESTIMATE) $(@D)/synth.log >> $(@D)/synth_cells.txt
	@cat $(@D)/synth_cells.txt

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth.v ## synthesize the patched RTL of the top

# ECO STAGE
# Opens release 1.1's routed top, joins the spares and routes the touched
# nets again. Its database takes the name of the release's routed stage, so
# that the release's final stage, extraction, views and GDS run on it unchanged.
ECO_START = $(TOP_DIR)/final.odb
ECO_SPARES = $(TOP_DIR)/spares.tsv

# The final steps below run make again with the ECO's folder as the top's,
# where the release's routing rule names the same file.
ifneq ($(TOP_DIR),$(ECO_DIR))
$(ECO_DIR)/stamps/eco: top-stamps $(ECO_START)
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); sha256sum $(ECO_START) $(ECO_SPARES) flow/top/eco.tcl flow/common/spares.tcl flow/common/routing.tcl \
	  $(TOP_STAGE_COMMON) $(TOP_RCX_RULES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIR)/4_route.odb: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/logs
	@echo "flow/top/eco.tcl -> $(ECO_DIR)/logs/4_eco.log"
	@start=$$(date +%s); \
	  $(TOP_ENV) $(TOP_CORNER_ENV) TOP_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_SPARES=$(ECO_SPARES) \
	    $(PNR) flow/top/eco.tcl > $(ECO_DIR)/logs/4_eco.log 2>&1 || { tail -40 $(ECO_DIR)/logs/4_eco.log; exit 1; }; \
	  echo "4_eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/logs/4_eco.log
endif

.PHONY: eco-route
eco-route: $(ECO_DIR)/4_route.odb ## the metal-only ECO on release 1.1's routed top, through its reroute

# FINAL VIEWS OF THE ECO
# The release's own rules, with the ECO's folder as the top's. -o keeps make
# from rebuilding the routed database by the release's stages.
ECO_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) TOP_NETLIST=$(ECO_DIR)/synth.v -o $(ECO_DIR)/4_route.odb

.PHONY: eco-final
eco-final: $(ECO_DIR)/4_route.odb ## final database, netlist, SPEF, views, GDS and clock report of the ECO top
	$(ECO_MAKE) final-top views-top gds-top clock-report-top
