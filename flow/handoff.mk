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

# The top's Liberty views, one for each mode and corner.
handoff_top_view = $(call top_view_name,$(1),$(2)).lib
HANDOFF_TOP_VIEWS = $(foreach mode,$(HANDOFF_MODES_greengage_ec),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_top_view,$(mode),$(corner))))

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
  $(foreach view,$(HANDOFF_TOP_VIEWS),greengage_ec/$(view):$(HANDOFF_TOP)/views/$(view)) \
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
# found. A session for each of the top's Liberty views reads it with the
# kit's cells and its mode's SDC in a wrapper. A session fails on an error, on a warning of a
# missing file or an unknown command, or when it stops. The folder must then
# match its manifest, and every Liberty, netlist, SPEF, SDC and Tcl file in it
# must have been read by some session.
HANDOFF_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
HANDOFF_SRAM = $(SRAMS)
HANDOFF_CHECK_DIR = $(HANDOFF_BUILD)/handoff_check
HANDOFF_CHECK_BAD_DIR = $(HANDOFF_BUILD)/handoff_check_bad
HANDOFF_CONDITIONS_slow = slow_1p08V_125C
HANDOFF_CONDITIONS_fast = fast_1p32V_m40C
HANDOFF_CONDITIONS_typ = typ_1p20V_25C
HANDOFF_SRAM_CONDITIONS_slow = slow_1p08V_125C
HANDOFF_SRAM_CONDITIONS_fast = fast_1p32V_m55C
HANDOFF_SRAM_CONDITIONS_typ = typ_1p20V_25C
handoff_cell_lib = $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(HANDOFF_CONDITIONS_$(1)).lib
handoff_libs_ec_pair = $(call handoff_cell_lib,$(2)) $(foreach sram,$(HANDOFF_SRAM),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_CONDITIONS_$(2)).lib)
handoff_libs_greengage_ec = $(call handoff_cell_lib,$(2)) $(abspath $(1))/ec_pair/ec_pair_$(2).lib
HANDOFF_MISSING = No such file|couldn.t (read|open)|cannot open|can.t open|does not exist|invalid command name|unknown command
HANDOFF_READ_KINDS = *.lib *.v *.spef *.sdc *.tcl

# handoff_verdict: session folder, its name in the summary, summary folder, note after the slack
define handoff_verdict
	@log=$(1)/session.log; code=$$(cat $(1)/session.rc); \
	  problem=$$(grep -iE '^error|^warning.*($(HANDOFF_MISSING))' $$log | head -1); \
	  if [ -z "$$problem" ] && ! grep -q '^session done' $$log; then problem="stopped, exit $$code"; fi; \
	  slack=$$(grep '^worst slack' $$log | awk '{print $$4}' | paste -sd/); \
	  if [ -z "$$problem" ]; then echo "$(2): PASS, worst setup/hold slack $$slack ns$(4)"; \
	  else echo "$(2): FAIL, $$problem"; fi | tee -a $(3)/summary.txt
endef

# handoff_session: hand-off folder, level, mode, corner, log folder
define handoff_session
	@mkdir -p $(5)/$(2)_$(3)_$(4)
	@cd $(5)/$(2)_$(3)_$(4) && HANDOFF_DIR=$(abspath $(1)) KIT_DIR=$(HANDOFF_KIT) LEVEL=$(2) MODE=$(3) CORNER=$(4) \
	  LIBS="$(call handoff_libs_$(2),$(1),$(4))" $(STA) -no_init -no_splash -exit $(abspath scripts/handoff_timing.tcl) \
	  > session.log 2>&1; echo $$? > session.rc
	$(call handoff_verdict,$(5)/$(2)_$(3)_$(4),$(2) $(3) $(4),$(5))

endef

# handoff_view_session: hand-off folder, mode, corner, log folder
define handoff_view_session
	@mkdir -p $(4)/view_$(2)_$(3)
	@$(VIEW_CHECK) wrapper $(1)/greengage_ec/$(call handoff_top_view,$(2),$(3)) --cell greengage_ec \
	  --module greengage_ec_view -o $(4)/view_$(2)_$(3)/wrapper.v > /dev/null
	@cd $(4)/view_$(2)_$(3) && HANDOFF_DIR=$(abspath $(1)) KIT_DIR=$(HANDOFF_KIT) LEVEL=greengage_ec MODE=$(2) CORNER=$(3) \
	  VIEW=$(call handoff_top_view,$(2),$(3)) WRAPPER=wrapper.v LIBS="$(call handoff_cell_lib,$(3))" \
	  $(STA) -no_init -no_splash -exit $(abspath scripts/handoff_timing.tcl) > session.log 2>&1; echo $$? > session.rc
	$(call handoff_verdict,$(4)/view_$(2)_$(3),greengage_ec view $(2) $(3),$(4), with budgets from the ideal edge)

endef

# handoff_sessions: hand-off folder, log folder
define handoff_sessions
	$(foreach level,ec_pair greengage_ec,$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(1),$(level),$(mode),$(corner),$(2)))))
	$(foreach mode,$(HANDOFF_MODES_greengage_ec),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_view_session,$(1),$(mode),$(corner),$(2))))
endef

# handoff_verify: hand-off folder, session logs
handoff_verify = $(HANDOFF_MANIFEST) $(1) $(HANDOFF_NAMES) --verify --read-log $(2) \
  $(foreach kind,$(HANDOFF_READ_KINDS),--must-read '$(kind)')

.PHONY: handoff-check handoff-check-bad
handoff-check: handoff ## every delivered SDC and Liberty view in a plain timing session per level, mode and corner, and the folder against its manifest
	rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_sessions,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))
	$(call handoff_verify,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)/*/session.log)
	@awk '/: PASS,/ { passed++ } /: FAIL,/ { failed++ } \
	  END { printf "%d sessions passed, %d failed\n", passed, failed; exit (failed > 0 || passed == 0) }' $(HANDOFF_CHECK_DIR)/summary.txt

# Four faults: the top's folder without the budget procedure, whose SDC
# sources it; the shift view at slow replaced by the functional one, which
# times no path of clk_scan; that same changed file against the manifest; and
# a log that reads every delivered file but the top's views.
HANDOFF_BAD_VIEW = $(call handoff_top_view,shift,slow)

handoff-check-bad: handoff ## the hand-off check must reject a missing sourced file, a view of the wrong mode, a changed file and unread views
	rm -rf $(HANDOFF_CHECK_BAD_DIR)
	@mkdir -p $(HANDOFF_CHECK_BAD_DIR)/handoff
	cp -r $(HANDOFF_DIR)/ec_pair $(HANDOFF_DIR)/greengage_ec $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_CHECK_BAD_DIR)/handoff/
	mv $(HANDOFF_CHECK_BAD_DIR)/handoff/greengage_ec/clock_budget.tcl $(HANDOFF_CHECK_BAD_DIR)/clock_budget.tcl
	$(call handoff_session,$(HANDOFF_CHECK_BAD_DIR)/handoff,greengage_ec,func,slow,$(HANDOFF_CHECK_BAD_DIR))
	@grep -q 'FAIL, .*clock_budget.tcl' $(HANDOFF_CHECK_BAD_DIR)/summary.txt \
	  || { echo "the session did not fail on the missing clock_budget.tcl"; exit 1; }
	@echo "the SDC that sources a missing file was rejected"
	mv $(HANDOFF_CHECK_BAD_DIR)/clock_budget.tcl $(HANDOFF_CHECK_BAD_DIR)/handoff/greengage_ec/clock_budget.tcl
	cp $(HANDOFF_DIR)/greengage_ec/$(call handoff_top_view,func,slow) $(HANDOFF_CHECK_BAD_DIR)/handoff/greengage_ec/$(HANDOFF_BAD_VIEW)
	$(call handoff_view_session,$(HANDOFF_CHECK_BAD_DIR)/handoff,shift,slow,$(HANDOFF_CHECK_BAD_DIR))
	@grep -q 'view shift slow: FAIL, .*no path from clock clk_scan' $(HANDOFF_CHECK_BAD_DIR)/summary.txt \
	  || { echo "the session did not fail on the functional view in place of the shift view"; exit 1; }
	@echo "the view of the wrong mode was rejected"
	@echo "$(HANDOFF_MANIFEST) $(HANDOFF_CHECK_BAD_DIR)/handoff ... --verify"
	@if $(HANDOFF_MANIFEST) $(HANDOFF_CHECK_BAD_DIR)/handoff $(HANDOFF_NAMES) --verify > $(HANDOFF_CHECK_BAD_DIR)/changed.log 2>&1; then \
	  cat $(HANDOFF_CHECK_BAD_DIR)/changed.log; echo "the manifest passed a changed view"; exit 1; fi
	@grep -q 'FAIL greengage_ec/$(HANDOFF_BAD_VIEW): differs from the manifest' $(HANDOFF_CHECK_BAD_DIR)/changed.log \
	  || { cat $(HANDOFF_CHECK_BAD_DIR)/changed.log; echo "rejected, but not for the changed view"; exit 1; }
	@grep '^FAIL' $(HANDOFF_CHECK_BAD_DIR)/changed.log
	@echo "the changed view was rejected"
	@for name in $(filter-out $(addprefix greengage_ec/,$(HANDOFF_TOP_VIEWS)),$(HANDOFF_NAMES)); do \
	  echo "reads $$name"; done > $(HANDOFF_CHECK_BAD_DIR)/no_views.log
	@echo "$(HANDOFF_MANIFEST) $(HANDOFF_DIR) ... --verify --read-log no_views.log"
	@if $(call handoff_verify,$(HANDOFF_DIR),$(HANDOFF_CHECK_BAD_DIR)/no_views.log) > $(HANDOFF_CHECK_BAD_DIR)/unread.log 2>&1; then \
	  cat $(HANDOFF_CHECK_BAD_DIR)/unread.log; echo "the check passed views that no session read"; exit 1; fi
	@grep -q 'FAIL greengage_ec/$(call handoff_top_view,capture,typ): read by no session' $(HANDOFF_CHECK_BAD_DIR)/unread.log \
	  || { cat $(HANDOFF_CHECK_BAD_DIR)/unread.log; echo "rejected, but not for the unread views"; exit 1; }
	@grep -c '^FAIL' $(HANDOFF_CHECK_BAD_DIR)/unread.log | sed 's/$$/ unread files named/'
	@echo "the unread views were rejected"

# COMMITTED VIEWS
# Copies what is built and rebuilds nothing, so that the committed views are
# those of the layout that was signed off. A view without the flow's first
# line is refused before anything is copied.
VIEWS_PAIR_BUILT = $(HANDOFF_PAIR)/views/ec_pair.lef $(foreach corner,slow typ fast,$(HANDOFF_PAIR)/views/ec_pair_$(corner).lib)
VIEWS_TOP_BUILT = $(HANDOFF_TOP)/views/greengage_ec.lef $(addprefix $(HANDOFF_TOP)/views/,$(HANDOFF_TOP_VIEWS))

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
