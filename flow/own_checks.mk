# FLAT TIMING, TOPMETAL2 SPACING, UTILIZATION, SPARES, RESET TREES, LEF PINS AND CLOCK ARRIVAL

OWN_BUILD ?= $(or $(BUILD),build)
OWN_DIR ?= $(OWN_BUILD)/own_checks
OWN_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
OWN_SRAM ?= $(SRAMS)
OWN_THREADS ?= $(or $(THREADS),4)

STA ?= sta
PYTHON_EXE ?= python3

OWN_PAIR_DIR = $(OWN_BUILD)/ec_pair
OWN_TOP_DIR = $(OWN_BUILD)/greengage_ec

# LIBERTY BY CORNER
# The cells' Liberty is the platform's copy, as in the layout and sign-off.
OWN_CELL_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
OWN_LIBS_slow = $(OWN_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(OWN_SRAM),$(OWN_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
OWN_LIBS_fast = $(OWN_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(OWN_SRAM),$(OWN_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# FLAT TIMING
# One session a mode and corner, so that each reads only its own Liberty.
# A session that stops leaves its exit code, and the summary counts it.
# A check with no path fails, except those listed here for a mode. In shift
# and capture the raw reset ports are inputs of clk_scan, so every mode has
# recovery and removal paths.
FLAT_EMPTY_func =
FLAT_EMPTY_shift =
FLAT_EMPTY_capture =
FLAT_DIR = $(OWN_DIR)/flat_timing
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast capture_slow capture_fast

define flat_session
	@rm -f $(FLAT_DIR)/$(1)_$(2).rpt $(FLAT_DIR)/$(1)_$(2).rc
	@echo "flat timing, $(1) at $(2) -> $(FLAT_DIR)/$(1)_$(2).log"
	@start=$$(date +%s); \
	  MODE=$(1) CORNER=$(2) REPORT=$(FLAT_DIR)/$(1)_$(2).rpt THREADS=$(OWN_THREADS) \
	  LIBS="$(OWN_LIBS_$(2))" EMPTY_ALLOWED="$(FLAT_EMPTY_$(1))" SDC=constraints/greengage_ec.$(1).sdc \
	  PAIR_NETLIST=$(OWN_PAIR_DIR)/final.v PAIR_SPEF=$(OWN_PAIR_DIR)/views/ec_pair_$(2).spef \
	  TOP_NETLIST=$(OWN_TOP_DIR)/final.v TOP_SPEF=$(OWN_TOP_DIR)/final_$(2).spef \
	  $(STA) -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  code=$$?; echo $$code > $(FLAT_DIR)/$(1)_$(2).rc; \
	  if [ $$code -ne 0 ]; then tail -5 $(FLAT_DIR)/$(1)_$(2).log; fi; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s"

endef

# Four checks a session. A missing, stopped or short report fails all four.
define flat_summary
	@for session in $(FLAT_SESSIONS); do \
	  report=$(FLAT_DIR)/$$session.rpt; \
	  code=$$(cat $(FLAT_DIR)/$$session.rc 2>/dev/null || echo missing); \
	  if [ "$$code" = 0 ] && [ -s $$report ]; then cat $$report; else echo "$${session%_*} $${session#*_} FAIL: session exit $$code"; fi; \
	done | awk ' \
	  { print } \
	  / session exit / { failed += 4; stopped[$$1 " " $$2] = 1; next } \
	  $$NF == "PASS" { passed++; rows[$$1 " " $$2]++ } \
	  $$NF == "FAIL" { failed++; rows[$$1 " " $$2]++ } \
	  END { \
	    split("$(FLAT_SESSIONS)", sessions, " "); \
	    for (i in sessions) { \
	      split(sessions[i], part, "_"); key = part[1] " " part[2]; \
	      if (!(key in stopped) && rows[key] + 0 != 4) { print key ": " rows[key] + 0 " of 4 checks reported"; failed += 4 - rows[key] } \
	    } \
	    printf "%d passed, %d failed\n", passed, failed; exit (failed > 0) }'
endef

.PHONY: flat-timing
flat-timing: ## setup, hold, recovery and removal of the flat block, every mode at slow and fast
	@mkdir -p $(FLAT_DIR)
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))
	$(flat_summary)

# The refused flag's output net gets 2 pF in a copy of the slow SPEF, and the func
# session at slow must end with a setup failure, not a stopped session.
FLAT_BAD_DIR = $(OWN_DIR)/flat_timing_bad
FLAT_BAD_NET = u_cfg_regs.refused_seen

.PHONY: flat-timing-bad
flat-timing-bad: ## the flat timing must fail at slow with 2 pF on the refused flag's output net
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)/top
	ln -s $(abspath $(OWN_TOP_DIR))/final.v $(FLAT_BAD_DIR)/top/final.v
	python3 scripts/spef_add_load.py $(OWN_TOP_DIR)/final_slow.spef $(FLAT_BAD_DIR)/top/final_slow.spef \
	  --net $(FLAT_BAD_NET) --add-pf 2
	-$(MAKE) --no-print-directory OWN_TOP_DIR=$(FLAT_BAD_DIR)/top OWN_DIR=$(FLAT_BAD_DIR) \
	  FLAT_SESSIONS=func_slow flat-timing
	@test "$$(cat $(FLAT_BAD_DIR)/flat_timing/func_slow.rc 2>/dev/null)" = 0 \
	  || { echo "the bad session did not run to its report"; exit 1; }
	@grep -E '^func +slow +setup .* FAIL$$' $(FLAT_BAD_DIR)/flat_timing/func_slow.rpt \
	  && echo "setup failed at slow, as expected" \
	  || { echo "error: the flat timing passed the top with 2 pF on $(FLAT_BAD_NET)"; exit 1; }

# TOPMETAL2 SPACING
OWN_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TM2_SPACING = $(PYTHON_EXE) scripts/tm2_spacing.py --layer-map $(OWN_LAYER_MAP)

.PHONY: tm2-spacing tm2-spacing-bad
tm2-spacing: ## TopMetal2 lines over 5 um wide keep 5 um apart along runs over 50 um (TM2.bR), top GDS
	@mkdir -p $(OWN_DIR)
	$(TM2_SPACING) $(OWN_TOP_DIR)/final.gds --report $(OWN_DIR)/tm2_spacing.lyrdb

tm2-spacing-bad: ## the spacing check must reject two wide lines 3 um apart over 100 um
	$(TM2_SPACING) $(OWN_DIR)/tm2_spacing_bad.gds --write-bad --expect-fail

# UTILIZATION
UTILIZATION = python3 scripts/utilization.py \
  --lef $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --lef $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(OWN_SRAM),--lef $(OWN_KIT)/sg13g2_sram/lef/$(sram).lef) \
  --lef $(OWN_PAIR_DIR)/views/ec_pair.lef

.PHONY: utilization utilization-bad
utilization: ## cell, macro and core areas per level, the partition held to 60% to 75%
	$(UTILIZATION) --partition $(OWN_PAIR_DIR)/final.def --top $(OWN_TOP_DIR)/final.def

utilization-bad: ## the utilization check must reject a partition DEF filled to about 90%
	$(UTILIZATION) --partition $(OWN_DIR)/utilization_bad.def --write-bad --expect-fail

# SPARES
# Each level lists its spares when the placement makes them.
SPARE_CHECK = python3 scripts/spare_check.py --lef $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  --level $(OWN_PAIR_DIR)/final.def $(OWN_PAIR_DIR)/spares.tsv \
  --level $(OWN_TOP_DIR)/final.def $(OWN_TOP_DIR)/spares.tsv

.PHONY: spares spares-bad
spares: ## every spare cell of both levels is in the routed layout, inputs on its ties, outputs open
	$(SPARE_CHECK)

spares-bad: ## the spare check must reject a layout with one spare flop removed, and one with a spare input untied
	$(SPARE_CHECK) --bad-dir $(OWN_DIR)/spares_bad --write-bad missing --expect-fail
	$(SPARE_CHECK) --bad-dir $(OWN_DIR)/spares_bad --write-bad untied --expect-fail

# RESET TREES
# Faults, levels and fanout from the final report, each load on its level in
# the DEF, no limit violators, and clk_sym insertion and skew from make
# clock-report-top.
RESET_TREES = python3 scripts/reset_trees.py --top $(OWN_TOP_DIR)

.PHONY: trees trees-bad
trees: ## the top's reset trees without faults, each load on its level, no limit violators, clk_sym insertion and skew
	$(RESET_TREES)

trees-bad: ## the tree check must reject the top's DEF with one reset pin moved a level up
	$(RESET_TREES) --write-bad $(OWN_DIR)/trees/trees_bad.def --expect-fail

# LEF PINS AGAINST RELEASE 1.2
# Release 2.0 keeps release 1.2's outline, pins and pin order at both levels.
# The reference tables under views/release_1.2 are committed, since release
# 1.2's LEFs leave the tree. lef-reference writes them again from git.
LEF_RELEASE ?= c36f975
LEF_REFERENCE_DIR ?= views/release_1.2
# Release 4.0's partition adds the memory test pins: its table is release
# 1.2's with those rows, and lef-compare writes it again to see that it is.
PAIR_PIN_TABLE_4 ?= views/release_4.0/ec_pair.pins
LEF_COMPARE = python3 scripts/lef_compare.py \
  --level $(OWN_TOP_DIR)/views/greengage_ec.lef $(LEF_REFERENCE_DIR)/greengage_ec.pins \
  --level $(OWN_PAIR_DIR)/views/ec_pair.lef $(PAIR_PIN_TABLE_4)

.PHONY: lef-compare lef-compare-bad lef-reference
lef-compare: ## the built top's LEF equals release 1.2's; the partition's equals release 1.2's with the memory test pins added
	@mkdir -p $(OWN_DIR)/lef_reference
	python3 scripts/memtest_pins.py $(LEF_REFERENCE_DIR)/ec_pair.pins $(OWN_DIR)/lef_reference/ec_pair_4.0.pins
	diff $(PAIR_PIN_TABLE_4) $(OWN_DIR)/lef_reference/ec_pair_4.0.pins
	$(LEF_COMPARE)

lef-compare-bad: ## the LEF compare must reject a copy with one pin shape moved, and one with a pin renamed
	$(LEF_COMPARE) --bad-dir $(OWN_DIR)/lef_compare_bad --write-bad moved --expect-fail
	$(LEF_COMPARE) --bad-dir $(OWN_DIR)/lef_compare_bad --write-bad renamed --expect-fail

lef-reference: ## write the reference pin tables again from release 1.2's LEFs in git
	@mkdir -p $(OWN_DIR)/lef_reference $(LEF_REFERENCE_DIR)
	git show $(LEF_RELEASE):views/greengage_ec_eco/greengage_ec.lef > $(OWN_DIR)/lef_reference/greengage_ec.lef
	git show $(LEF_RELEASE):views/ec_pair/ec_pair.lef > $(OWN_DIR)/lef_reference/ec_pair.lef
	python3 scripts/lef_compare.py --write-table $(OWN_DIR)/lef_reference/greengage_ec.lef \
	  $(LEF_REFERENCE_DIR)/greengage_ec.pins --source "views/greengage_ec_eco/greengage_ec.lef of commit $(LEF_RELEASE)"
	python3 scripts/lef_compare.py --write-table $(OWN_DIR)/lef_reference/ec_pair.lef \
	  $(LEF_REFERENCE_DIR)/ec_pair.pins --source "views/ec_pair/ec_pair.lef of commit $(LEF_RELEASE)"

# CLOCK ARRIVAL
# Chip integration balances its tree to the mean clk_sym arrival at the top's
# registers (integration notes, section Clocks), so release 2.0 stays within
# the tolerance of release 1.2's figures or says so in those notes.
CLOCK_ARRIVAL_REPORT = $(OWN_TOP_DIR)/reports/clock_report.rpt
CLOCK_ARRIVAL_slow ?= 2.321
CLOCK_ARRIVAL_fast ?= 0.966
CLOCK_ARRIVAL_TOLERANCE ?= 0.1
CLOCK_ARRIVAL = python3 scripts/clock_arrival.py --tolerance $(CLOCK_ARRIVAL_TOLERANCE) \
  --release slow $(CLOCK_ARRIVAL_slow) --release fast $(CLOCK_ARRIVAL_fast)

.PHONY: clock-arrival clock-arrival-bad
clock-arrival: clock-report-top ## mean clk_sym arrival at the top's registers at slow and fast against release 1.2's
	$(CLOCK_ARRIVAL) $(CLOCK_ARRIVAL_REPORT)

clock-arrival-bad: ## the arrival check must reject a missing report, one without figures and one 0.2 ns late
	$(CLOCK_ARRIVAL) $(CLOCK_ARRIVAL_REPORT) --bad-dir $(OWN_DIR)/clock_arrival_bad --write-bad missing --expect-fail
	$(CLOCK_ARRIVAL) $(CLOCK_ARRIVAL_REPORT) --bad-dir $(OWN_DIR)/clock_arrival_bad --write-bad unparsable --expect-fail
	$(CLOCK_ARRIVAL) $(CLOCK_ARRIVAL_REPORT) --bad-dir $(OWN_DIR)/clock_arrival_bad --write-bad late --expect-fail
