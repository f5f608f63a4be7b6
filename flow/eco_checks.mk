# OWN CHECKS ON THE METAL-ONLY ECO
# The release's targets run again with the ECO's top folder in place of the
# release's. The partition is the release's, unchanged.
ECO_OWN_DIR ?= $(or $(BUILD),build)/own_checks_eco
ECO_CHECKS_DIR ?= $(or $(BUILD),build)/checks_eco
ECO_RELEASE_DIR = $(or $(BUILD),build)/greengage_ec
ECO_USED = $(ECO_DIR)/spares_used.tsv
ECO_RTL_ALL = $(RTL_ALL:%=$(ECO_SRC)/%)
ECO_OWN = $(MAKE) --no-print-directory OWN_TOP_DIR=$(ECO_DIR) OWN_DIR=$(ECO_OWN_DIR)

.PHONY: flat-timing-eco flat-timing-eco-bad tm2-spacing-eco tm2-spacing-eco-bad utilization-eco utilization-eco-bad \
  spares-eco spares-eco-bad scan-shift-eco scan-shift-eco-bad four-state-eco four-state-eco-bad equiv-eco \
  equiv-eco-bad floorplan-eco floorplan-eco-bad trees-eco trees-eco-bad

# FLAT TIMING
flat-timing-eco: ## the flat timing sessions on the ECO top with the partition
	$(ECO_OWN) flat-timing

# The flag's next-state net gets 2 pF in a copy of the slow SPEF, and the
# func session at slow must end with a setup failure, not a stopped session.
ECO_BAD_TIMING = $(ECO_OWN_DIR)/flat_timing_bad

flat-timing-eco-bad: ## the flat timing must fail with 2 pF on the flag's next-state net
	@rm -rf $(ECO_BAD_TIMING) && mkdir -p $(ECO_BAD_TIMING)/top
	ln -s $(abspath $(ECO_DIR))/final.v $(ECO_BAD_TIMING)/top/final.v
	python3 scripts/spef_add_load.py $(ECO_DIR)/final_slow.spef $(ECO_BAD_TIMING)/top/final_slow.spef \
	  --net eco_refused_next --add-pf 2
	-$(MAKE) --no-print-directory OWN_TOP_DIR=$(ECO_BAD_TIMING)/top OWN_DIR=$(ECO_BAD_TIMING) \
	  FLAT_SESSIONS=func_slow flat-timing
	@test "$$(cat $(ECO_BAD_TIMING)/flat_timing/func_slow.rc 2>/dev/null)" = 0 \
	  || { echo "the bad session did not run to its report"; exit 1; }
	@grep -E '^func +slow +setup .* FAIL$$' $(ECO_BAD_TIMING)/flat_timing/func_slow.rpt \
	  && echo "setup failed at slow, as expected" \
	  || { echo "error: the flat timing passed the ECO with 2 pF on eco_refused_next"; exit 1; }

# TOPMETAL2 SPACING
tm2-spacing-eco: ## TopMetal2 spacing (TM2.bR) on the ECO's GDS
	$(ECO_OWN) tm2-spacing

tm2-spacing-eco-bad: ## the spacing check must reject the ECO's GDS with two wide lines 3 um apart added
	$(TM2_SPACING) $(ECO_OWN_DIR)/tm2_spacing_bad.gds --write-bad --base $(ECO_DIR)/final.gds --expect-fail

# UTILIZATION
utilization-eco: ## cell, macro and core areas of the partition and the ECO top
	$(ECO_OWN) utilization

utilization-eco-bad: ## the utilization check must reject the ECO top beside a partition filled to about 90%
	$(UTILIZATION) --partition $(ECO_OWN_DIR)/utilization_bad.def --top $(ECO_DIR)/final.def --write-bad --expect-fail

# SPARES
# The ECO top keeps the release's spare list, and its used spares are
# checked against the list that the ECO wrote.
SPARE_CHECK_ECO = python3 scripts/spare_check.py --lef $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_LEVEL_ECO = --level $(ECO_DIR)/final.def $(ECO_RELEASE_DIR)/spares.tsv $(ECO_USED)

spares-eco: ## every spare of the partition and the ECO top: used ones as listed, the rest tied and open
	$(SPARE_CHECK_ECO) --level $(OWN_PAIR_DIR)/final.def $(OWN_PAIR_DIR)/spares.tsv $(SPARE_LEVEL_ECO)

spares-eco-bad: ## the spare check must reject a used spare with a pin moved, and an unused one driving a net
	$(SPARE_CHECK_ECO) $(SPARE_LEVEL_ECO) --bad-dir $(ECO_OWN_DIR)/spares_bad --write-bad moved --expect-fail
	$(SPARE_CHECK_ECO) $(SPARE_LEVEL_ECO) --bad-dir $(ECO_OWN_DIR)/spares_bad --write-bad driving --expect-fail

# SCAN SHIFT
# Every chain keeps its release length, plus the used spare flops on it.
ECO_SCAN = $(MAKE) --no-print-directory CHECKS_TOP_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  CHECKS_TOP_ARGS="--used-spares $(ECO_USED) --reference-netlist $(ECO_RELEASE_DIR)/final.v"

scan-shift-eco: ## shift the eight chains of the ECO top, partitions included, the flag's one flop longer
	$(ECO_SCAN) scan-shift-top

scan-shift-eco-bad: ## the shift check must reject the ECO top with the flag taken off its chain
	$(ECO_SCAN) scan-shift-eco-bypass

.PHONY: scan-shift-eco-bypass
scan-shift-eco-bypass:
	$(SCAN_SHIFT_TOP) --work $(CHECKS_DIR)/scan_shift_top_bypass --bad bypass --expect-reject

# FOUR STATES
ECO_FOUR_STATE = $(MAKE) --no-print-directory CHECKS_TOP_DIR=$(ECO_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) \
  CHECKS_RTL="$(ECO_RTL_ALL)"

four-state-eco: ## outputs known after each reset: the patched RTL, the ECO synthesis and the ECO final netlist
	$(ECO_FOUR_STATE) four-state

four-state-eco-bad: ## the four-state check must reject the patched RTL without the flag's reset
	$(ECO_FOUR_STATE) FOUR_STATE_DROP=$(ECO_SRC)/rtl/ec_cfg_regs.sv:refused_seen four-state-bad

# EQUIVALENCE
# The ECO's runs keep their own folder, so that the release's stay.
ECO_EQUIV = $(MAKE) --no-print-directory EQUIV_ROOT=$(shell realpath -m $(or $(BUILD),build))/equiv_eco \
  greengage_ec_NETLIST=$(ECO_DIR)/final.v greengage_ec_SOURCES="$(ECO_TOP_RTL)"
ECO_EQUIV_NAND = $(shell awk -F'\t' '$$2 ~ /nand2/ { print $$1; exit }' $(ECO_USED) 2>/dev/null)

equiv-eco: ## prove the ECO's routed top equal to the patched RTL, ec_pair compared at its pins
	$(ECO_EQUIV) equiv-top

# The first used NAND of the ECO becomes a NOR, and the check must find the difference.
equiv-eco-bad: ## the top check must reject the ECO netlist with one used spare gate changed
	@test -n "$(ECO_EQUIV_NAND)" || { echo "no used NAND in $(ECO_USED)"; exit 1; }
	$(ECO_EQUIV) ECO_EQUIV_CHANGE="--swap sg13g2_nand2_1:sg13g2_nor2_1 --instance $(ECO_EQUIV_NAND)" equiv-eco-changed

.PHONY: equiv-eco-changed
equiv-eco-changed:
	$(call equiv_run,top_bad,greengage_ec,scan_en=0,unchecked,$(EQUIV_DIFFERENT),$(ECO_EQUIV_CHANGE))
	$(call equiv_count,top_bad)

# FLOORPLAN
# The release's checks on the final DEF. A used spare flop counts as its
# chain's flop, and the used spares' nets must stay below TopMetal1.
ECO_FLOORPLAN = python3 scripts/check_floorplan.py --level greengage_ec \
  --lef $(TOP_CELL_LEF) --lef $(OWN_KIT)/sg13g2_sram/lef/$(OWN_SRAM).lef --lef $(OWN_PAIR_DIR)/views/ec_pair.lef \
  --pair-def $(OWN_PAIR_DIR)/final.def --settings flow/top/place.tcl --settings flow/top/route.tcl \
  --used-spares $(ECO_USED)

floorplan-eco: ## outline, partitions, pins, utilization, chains and routing layers of the ECO's final DEF
	$(ECO_FLOORPLAN) --def $(ECO_DIR)/final.def

floorplan-eco-bad: ## the floorplan check must reject the ECO's DEF with the flag taken off its chain
	$(ECO_FLOORPLAN) --def $(ECO_DIR)/final.def --write-bad bypass --bad-def $(ECO_OWN_DIR)/floorplan_bad.def --expect-fail

# RESET TREES AND CLOCK SLEW
# The clock pins are measured on the top alone, partitions by their views, at
# slow and fast, for the ECO and for the release.
ECO_TREES_DIR = $(ECO_OWN_DIR)/trees
ECO_SLEW_LIBS_slow = $(OWN_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(OWN_PAIR_DIR)/views/ec_pair_slow.lib
ECO_SLEW_LIBS_fast = $(OWN_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(OWN_PAIR_DIR)/views/ec_pair_fast.lib
ECO_FLAG = $(shell awk -F'\t' '$$2 ~ /sdfrb/ { print $$1; exit }' $(ECO_USED) 2>/dev/null)

# clock_pin_slew: name, top folder, corner, pins
define clock_pin_slew
	@rm -f $(ECO_TREES_DIR)/$(1)_$(3).txt
	CORNER=$(3) LIBS="$(ECO_SLEW_LIBS_$(3))" TOP_NETLIST=$(2)/final.v TOP_SPEF=$(2)/final_$(3).spef \
	  SDC=constraints/greengage_ec.func.sdc PINS="$(4)" REPORT=$(ECO_TREES_DIR)/$(1)_$(3).txt \
	  $(STA) -no_init -no_splash -exit scripts/clock_pin_slew.tcl > $(ECO_TREES_DIR)/$(1)_$(3).log 2>&1 \
	  || { tail -5 $(ECO_TREES_DIR)/$(1)_$(3).log; echo "clock pin session $(1) $(3) stopped"; }

endef

ECO_TREES = python3 scripts/eco_trees.py --eco $(ECO_DIR) --release $(ECO_RELEASE_DIR) --slews $(ECO_TREES_DIR)

.PHONY: eco-clock-pins
eco-clock-pins:
	@mkdir -p $(ECO_TREES_DIR)
	@test -n "$(ECO_FLAG)" || { echo "no used spare flop in $(ECO_USED)"; exit 1; }
	$(foreach corner,slow fast,$(call clock_pin_slew,eco,$(ECO_DIR),$(corner),$(ECO_FLAG)/CLK))
	$(foreach corner,slow fast,$(call clock_pin_slew,release,$(ECO_RELEASE_DIR),$(corner),))

# The release's clock report comes from make clock-report-top.
trees-eco: eco-clock-pins ## reset trees without faults, the flag on a clk_sym leaf, clock slew, skew and insertion
	$(ECO_TREES)

trees-eco-bad: eco-clock-pins ## the tree check must reject the ECO's DEF with the flag's reset pin one level up
	$(ECO_TREES) --write-bad $(ECO_TREES_DIR)/trees_bad.def --expect-fail

# NEW PATHS
# Slack of every register pin behind the ECO's new nets and of the flag's
# reset and scan pins, each mode at slow, typical and fast. A negative slack,
# a missing path or a stopped session fails.
ECO_PATHS_DIR = $(ECO_OWN_DIR)/eco_paths
ECO_PATH_LIBS_slow = $(ECO_SLEW_LIBS_slow)
ECO_PATH_LIBS_fast = $(ECO_SLEW_LIBS_fast)
ECO_PATH_LIBS_typ = $(OWN_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(OWN_PAIR_DIR)/views/ec_pair_typ.lib

define eco_path_session
	@echo "new paths, $(1) at $(2)"
	@MODE=$(1) CORNER=$(2) LIBS="$(ECO_PATH_LIBS_$(2))" TOP_NETLIST=$(ECO_DIR)/final.v \
	  TOP_SPEF=$(ECO_DIR)/final_$(2).spef SDC=constraints/greengage_ec.$(1).sdc FLAG=$(ECO_FLAG) \
	  REPORT=$(ECO_PATHS_DIR)/$(1)_$(2).txt \
	  $(STA) -no_init -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -5 $(ECO_PATHS_DIR)/$(1)_$(2).log; rm -f $(ECO_PATHS_DIR)/$(1)_$(2).txt; }

endef

.PHONY: eco-paths
eco-paths: ## slack of the ECO's new paths and of the flag's reset, every mode at slow, typical and fast
	@rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	@test -n "$(ECO_FLAG)" || { echo "no used spare flop in $(ECO_USED)"; exit 1; }
	$(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(call eco_path_session,$(mode),$(corner))))
	@python3 scripts/eco_paths.py $(ECO_PATHS_DIR) --flag $(ECO_FLAG) --modes func shift capture --corners slow typ fast

# 2 pF on the ID read value in a copy of the slow SPEF must fail setup.
ECO_PATHS_BAD = $(ECO_OWN_DIR)/eco_paths_bad

.PHONY: eco-paths-bad
eco-paths-bad: ## the new-path summary must fail with 2 pF on the ID read value
	@rm -rf $(ECO_PATHS_BAD) && mkdir -p $(ECO_PATHS_BAD)
	python3 scripts/spef_add_load.py $(ECO_DIR)/final_slow.spef $(ECO_PATHS_BAD)/final_slow.spef --net eco_id_value --add-pf 2
	MODE=func CORNER=slow LIBS="$(ECO_PATH_LIBS_slow)" TOP_NETLIST=$(ECO_DIR)/final.v \
	  TOP_SPEF=$(ECO_PATHS_BAD)/final_slow.spef SDC=constraints/greengage_ec.func.sdc FLAG=$(ECO_FLAG) \
	  REPORT=$(ECO_PATHS_BAD)/func_slow.txt \
	  $(STA) -no_init -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_BAD)/func_slow.log 2>&1
	python3 scripts/eco_paths.py $(ECO_PATHS_BAD) --flag $(ECO_FLAG) --modes func --corners slow --expect-fail \
	  | grep -E '^FAIL|checks read'
