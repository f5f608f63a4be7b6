# HAND-OFF

HANDOFF_BUILD ?= $(or $(BUILD),build)
HANDOFF_DIR = $(HANDOFF_BUILD)/handoff
HANDOFF_BAD_DIR = $(HANDOFF_BUILD)/handoff_bad
HANDOFF_PAIR = $(HANDOFF_BUILD)/ec_pair
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py

# TOP OF THE HAND-OFF
HANDOFF_TOP = $(HANDOFF_BUILD)/greengage_ec
HANDOFF_TOP_STAGES = final-top views-top gds-top

# Every mode whose constraints exist is handed off, with the budget
# procedure that each SDC sources from its own folder.
HANDOFF_MODES_ec_pair = $(sort $(patsubst constraints/ec_pair.%.sdc,%,$(wildcard constraints/ec_pair.*.sdc)))
HANDOFF_MODES_greengage_ec = $(sort $(patsubst constraints/greengage_ec.%.sdc,%,$(wildcard constraints/greengage_ec.*.sdc)))
HANDOFF_CORNERS = slow fast typ

# Each entry is the name under the hand-off folder, a colon, and its source.
HANDOFF_FILES = \
  ec_pair/ec_pair.odb:$(HANDOFF_PAIR)/final.odb \
  ec_pair/ec_pair.def:$(HANDOFF_PAIR)/final.def \
  ec_pair/ec_pair.v:$(HANDOFF_PAIR)/final.v \
  ec_pair/ec_pair.gds:$(HANDOFF_PAIR)/final.gds \
  ec_pair/ec_pair.lef:$(HANDOFF_PAIR)/views/ec_pair.lef \
  $(foreach corner,$(HANDOFF_CORNERS),ec_pair/ec_pair_$(corner).spef:$(HANDOFF_PAIR)/views/ec_pair_$(corner).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),ec_pair/ec_pair_$(corner).lib:$(HANDOFF_PAIR)/views/ec_pair_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES_ec_pair),ec_pair/ec_pair.$(mode).sdc:constraints/ec_pair.$(mode).sdc) \
  ec_pair/clock_budget.tcl:constraints/clock_budget.tcl \
  greengage_ec/greengage_ec.odb:$(HANDOFF_TOP)/final.odb \
  greengage_ec/greengage_ec.def:$(HANDOFF_TOP)/final.def \
  greengage_ec/greengage_ec.v:$(HANDOFF_TOP)/final.v \
  greengage_ec/greengage_ec.gds:$(HANDOFF_TOP)/final.gds \
  greengage_ec/greengage_ec.lef:$(HANDOFF_TOP)/views/greengage_ec.lef \
  $(foreach corner,$(HANDOFF_CORNERS),greengage_ec/greengage_ec_$(corner).spef:$(HANDOFF_TOP)/final_$(corner).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),greengage_ec/greengage_ec_$(corner).lib:$(HANDOFF_TOP)/views/greengage_ec_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES_greengage_ec),greengage_ec/greengage_ec.$(mode).sdc:constraints/greengage_ec.$(mode).sdc) \
  greengage_ec/clock_budget.tcl:constraints/clock_budget.tcl
HANDOFF_NAMES = $(foreach file,$(HANDOFF_FILES),$(firstword $(subst :, ,$(file))))

.PHONY: handoff handoff-bad views-commit

handoff: final-pair views-pair $(HANDOFF_TOP_STAGES) ## the partition and the top: layouts, netlists, SPEF, views, constraints and GDS with a manifest, in BUILD/handoff
	rm -rf $(HANDOFF_DIR)
	@for file in $(HANDOFF_FILES); do \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $${file%%:*}) && cp $${file#*:} $(HANDOFF_DIR)/$${file%%:*} || exit 1; \
	done
	$(HANDOFF_MANIFEST) $(HANDOFF_DIR) $(HANDOFF_NAMES)

# A folder of one-line stand-ins, rejected once with a file removed and once
# with a file emptied.
handoff-bad: ## the manifest must reject a hand-off with a missing file and one with an empty file
	@for fault in missing empty; do \
	  rm -rf $(HANDOFF_BAD_DIR); \
	  for name in $(HANDOFF_NAMES); do \
	    mkdir -p $(HANDOFF_BAD_DIR)/$$(dirname $$name) && echo "stand-in for $$name" > $(HANDOFF_BAD_DIR)/$$name || exit 1; \
	  done; \
	  if [ $$fault = missing ]; then rm $(HANDOFF_BAD_DIR)/greengage_ec/greengage_ec.gds; \
	  else : > $(HANDOFF_BAD_DIR)/ec_pair/ec_pair_typ.lib; fi; \
	  echo "$(HANDOFF_MANIFEST) $(HANDOFF_BAD_DIR) ... --expect-fail $$fault"; \
	  $(HANDOFF_MANIFEST) $(HANDOFF_BAD_DIR) $(HANDOFF_NAMES) --expect-fail $$fault || exit 1; \
	done

# HAND-OFF TIMING
# A plain timing session for each level, mode and corner reads the delivered
# netlist, SPEF and SDC with the kit's Liberty (the top takes the partition's
# delivered views), from an empty folder, so that nothing of the checkout is
# found. A session fails on an error, on a warning of a missing file or an
# unknown command, or when it stops.
HANDOFF_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
HANDOFF_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_CHECK_DIR = $(HANDOFF_BUILD)/handoff_check
HANDOFF_CHECK_BAD_DIR = $(HANDOFF_BUILD)/handoff_check_bad
HANDOFF_CONDITIONS_slow = slow_1p08V_125C
HANDOFF_CONDITIONS_fast = fast_1p32V_m40C
HANDOFF_CONDITIONS_typ = typ_1p20V_25C
HANDOFF_SRAM_CONDITIONS_slow = slow_1p08V_125C
HANDOFF_SRAM_CONDITIONS_fast = fast_1p32V_m55C
HANDOFF_SRAM_CONDITIONS_typ = typ_1p20V_25C
handoff_cell_lib = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CONDITIONS_$(1)).lib
handoff_libs_ec_pair = $(call handoff_cell_lib,$(2)) $(HANDOFF_KIT)/sg13g2_sram/lib/$(HANDOFF_SRAM)_$(HANDOFF_SRAM_CONDITIONS_$(2)).lib
handoff_libs_greengage_ec = $(call handoff_cell_lib,$(2)) $(abspath $(1))/ec_pair/ec_pair_$(2).lib
HANDOFF_MISSING = No such file|couldn.t (read|open)|cannot open|can.t open|does not exist|invalid command name|unknown command

# handoff_session: hand-off folder, level, mode, corner, log folder
define handoff_session
	@mkdir -p $(5)/$(2)_$(3)_$(4)
	@cd $(5)/$(2)_$(3)_$(4) && HANDOFF_DIR=$(abspath $(1)) KIT_DIR=$(HANDOFF_KIT) LEVEL=$(2) MODE=$(3) CORNER=$(4) \
	  LIBS="$(call handoff_libs_$(2),$(1),$(4))" $(STA) -no_init -no_splash -exit $(abspath scripts/handoff_timing.tcl) \
	  > session.log 2>&1; echo $$? > session.rc
	@log=$(5)/$(2)_$(3)_$(4)/session.log; code=$$(cat $(5)/$(2)_$(3)_$(4)/session.rc); \
	  problem=$$(grep -iE '^error|^warning.*($(HANDOFF_MISSING))' $$log | head -1); \
	  if [ -z "$$problem" ] && ! grep -q '^session done' $$log; then problem="stopped, exit $$code"; fi; \
	  slack=$$(grep '^worst slack' $$log | awk '{print $$4}' | paste -sd/); \
	  if [ -z "$$problem" ]; then echo "$(2) $(3) $(4): PASS, worst setup/hold slack $$slack ns"; \
	  else echo "$(2) $(3) $(4): FAIL, $$problem"; fi | tee -a $(5)/summary.txt

endef

.PHONY: handoff-check handoff-check-bad
handoff-check: handoff ## each delivered SDC in a plain timing session per level, mode and corner, from the hand-off folder and the kit
	rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(foreach level,ec_pair greengage_ec,$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(HANDOFF_DIR),$(level),$(mode),$(corner),$(HANDOFF_CHECK_DIR)))))
	@awk '$$4 == "PASS," { passed++ } $$4 == "FAIL," { failed++ } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit (failed > 0 || passed == 0) }' $(HANDOFF_CHECK_DIR)/summary.txt

# The top's folder without the budget procedure: its SDC sources a missing
# file, and the session must fail for that.
handoff-check-bad: handoff ## the hand-off timing session must fail on an SDC that sources a missing file
	rm -rf $(HANDOFF_CHECK_BAD_DIR)
	@mkdir -p $(HANDOFF_CHECK_BAD_DIR)/handoff
	cp -r $(HANDOFF_DIR)/ec_pair $(HANDOFF_DIR)/greengage_ec $(HANDOFF_CHECK_BAD_DIR)/handoff/
	rm $(HANDOFF_CHECK_BAD_DIR)/handoff/greengage_ec/clock_budget.tcl
	$(call handoff_session,$(HANDOFF_CHECK_BAD_DIR)/handoff,greengage_ec,func,slow,$(HANDOFF_CHECK_BAD_DIR))
	@grep -q 'FAIL, .*clock_budget.tcl' $(HANDOFF_CHECK_BAD_DIR)/summary.txt \
	  || { echo "the session did not fail on the missing clock_budget.tcl"; exit 1; }
	@echo "the SDC that sources a missing file was rejected"

# COMMITTED VIEWS
# Copies what is built and rebuilds nothing, so that the committed views are
# those of the layout that was signed off. A view without the flow's first
# line is refused before anything is copied.
VIEWS_PAIR_BUILT = $(HANDOFF_PAIR)/views/ec_pair.lef $(foreach corner,slow typ fast,$(HANDOFF_PAIR)/views/ec_pair_$(corner).lib)
VIEWS_TOP_BUILT = $(HANDOFF_TOP)/views/greengage_ec.lef $(foreach corner,slow typ fast,$(HANDOFF_TOP)/views/greengage_ec_$(corner).lib)

# check_views: views to copy, each of which must begin with the flow's line
define check_views
	@for view in $(1); do \
	  [ -s $$view ] || { echo "error: no view $$view"; exit 1; }; \
	  head -n 1 $$view | grep -qE '^(# |/\* )generated by flow/(pair|top)/' \
	    || { echo "error: $$view does not begin with the flow's generated line"; exit 1; }; \
	done
endef

views-commit: ## copy both levels' built LEF and Liberty views into views/ec_pair and views/greengage_ec
	$(call check_views,$(VIEWS_PAIR_BUILT) $(VIEWS_TOP_BUILT))
	mkdir -p views/ec_pair views/greengage_ec
	cp $(VIEWS_PAIR_BUILT) views/ec_pair/
	cp $(VIEWS_TOP_BUILT) views/greengage_ec/
