# INTEGRATION NOTES

INTEGRATION_BUILD ?= $(or $(BUILD),build)
INTEGRATION_DIR = $(INTEGRATION_BUILD)/integration
INTEGRATION_TOP_DEF = $(INTEGRATION_BUILD)/greengage_ec/final.def
INTEGRATION_PAIR_DEF = $(INTEGRATION_BUILD)/ec_pair/final.def
INTEGRATION_PAIR_LEF = $(INTEGRATION_BUILD)/ec_pair/views/ec_pair.lef
INTEGRATION_TOP_LEF = $(INTEGRATION_BUILD)/greengage_ec/views/greengage_ec.lef
PIN_TABLE = python3 scripts/pin_table.py

# PIN TABLE
# Reads the layouts as they are built and rebuilds nothing. The table is
# written under the build folder and then copied into the notes. An empty
# PIN_TABLE_DOC leaves the committed table alone.
PIN_TABLE_DOC ?= doc/integration_pins.rst

.PHONY: pin-table pin-table-bad
pin-table: ## pins of both levels by edge, layer and position, from the routed DEFs, into doc/integration_pins.rst
	@mkdir -p $(INTEGRATION_DIR)
	$(PIN_TABLE) $(INTEGRATION_TOP_DEF) $(INTEGRATION_PAIR_DEF) --lef $(INTEGRATION_PAIR_LEF) --lef $(INTEGRATION_TOP_LEF) \
	  --out $(INTEGRATION_DIR)/integration_pins.rst --command "make pin-table"
	$(if $(PIN_TABLE_DOC),cp $(INTEGRATION_DIR)/integration_pins.rst $(PIN_TABLE_DOC))

# Three faults made from the built files: the block's DEF without its PINS
# section, the same DEF with clk_sym unplaced, and the partition's LEF with
# clk moved by one track. Each copy must differ from its source and be
# rejected with its own message.
PIN_TABLE_BAD_DIR = $(INTEGRATION_DIR)/bad

pin-table-bad: ## the pin table must reject a DEF without PINS, an unplaced pin and a LEF that differs from its DEF
	rm -rf $(PIN_TABLE_BAD_DIR)
	mkdir -p $(PIN_TABLE_BAD_DIR)
	sed '/^PINS /,/^END PINS/d' $(INTEGRATION_TOP_DEF) > $(PIN_TABLE_BAD_DIR)/no_pins.def
	awk '/^ *- clk_sym /{pin = 1} pin && sub(/\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "") {pin = 0} {print}' \
	  $(INTEGRATION_TOP_DEF) > $(PIN_TABLE_BAD_DIR)/unplaced.def
	awk '/^ *PIN clk$$/{pin = 1} pin && $$1 == "RECT" {$$2 += 0.48; $$4 += 0.48; pin = 0} {print}' \
	  $(INTEGRATION_PAIR_LEF) > $(PIN_TABLE_BAD_DIR)/moved_clk.lef
	@for fault in no_pins unplaced moved_clk; do \
	  case $$fault in \
	    no_pins) source=$(INTEGRATION_TOP_DEF); copy=no_pins.def; \
	      args="$(PIN_TABLE_BAD_DIR)/no_pins.def"; reason="no PINS section";; \
	    unplaced) source=$(INTEGRATION_TOP_DEF); copy=unplaced.def; \
	      args="$(PIN_TABLE_BAD_DIR)/unplaced.def"; reason="pin clk_sym: port 1 has no placement";; \
	    moved_clk) source=$(INTEGRATION_PAIR_LEF); copy=moved_clk.lef; \
	      args="$(INTEGRATION_PAIR_DEF) --lef $(PIN_TABLE_BAD_DIR)/moved_clk.lef"; reason="pin clk: 1 LEF shapes";; \
	  esac; \
	  if cmp -s $$source $(PIN_TABLE_BAD_DIR)/$$copy; then echo "$$fault: the copy did not change"; exit 1; fi; \
	  echo "== $$fault: $(PIN_TABLE) $$args"; \
	  if $(PIN_TABLE) $$args --out $(PIN_TABLE_BAD_DIR)/$$fault.rst > $(PIN_TABLE_BAD_DIR)/$$fault.log 2>&1; then \
	    echo "$$fault: the pin table passed a bad case"; exit 1; fi; \
	  cat $(PIN_TABLE_BAD_DIR)/$$fault.log; \
	  grep -qF "$$reason" $(PIN_TABLE_BAD_DIR)/$$fault.log || { echo "$$fault: rejected, but not for '$$reason'"; exit 1; }; \
	  [ ! -e $(PIN_TABLE_BAD_DIR)/$$fault.rst ] || { echo "$$fault: a table was left behind"; exit 1; }; \
	done
	@echo "3 bad cases rejected"

# VIEW CHECK
# Each mode's Liberty views against the routed top, each corner in two
# sessions under that mode's SDC without drivers: the routed netlist with its
# SPEF and the SDC's derates, then the view alone in a wrapper, whose instance
# the derates skip because its arcs carry them. The table goes into the notes
# as the pin table does. The tolerance is half the hold uncertainty of every
# clock (see doc/integration.rst, Block views).
STA ?= sta
VIEW_CHECK = python3 scripts/view_check.py
VIEW_CHECK_DIR ?= $(INTEGRATION_DIR)/view_check
VIEW_CHECK_MODES = func shift capture
VIEW_CHECK_CORNERS = slow typ fast
VIEW_TOLERANCE = 0.025
VIEW_TABLE_DOC ?= doc/integration_views.rst
VIEW_CHECK_TOP ?= $(TOP_DIR)
VIEW_CHECK_COMMAND ?= make view-check-top
view_check_lib = $(VIEW_CHECK_TOP)/views/$(call top_view_name,$(1),$(2)).lib

# view_windows: output folder, mode, corner, Liberty view read as that mode and corner
define view_windows
	@mkdir -p $(1)
	@echo "port windows of $(2) at $(3): routed top and $(4)"
	@MODEL=routed LIBS="$(TOP_VIEW_LIBS_$(3))" NETLIST=$(VIEW_CHECK_TOP)/final.v DESIGN=greengage_ec \
	  SPEF=$(VIEW_CHECK_TOP)/final_$(3).spef SDC=$(TOP_VIEW_SDC_$(2)) OUT=$(1)/routed_$(2)_$(3).tsv \
	  $(STA) -no_init -no_splash -exit scripts/port_windows.tcl > $(1)/routed_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(1)/routed_$(2)_$(3).log; exit 1; }
	@$(VIEW_CHECK) wrapper $(4) --cell greengage_ec --module greengage_ec_view -o $(1)/view_$(2)_$(3).v > /dev/null
	@MODEL=view LIBS="$(4)" NETLIST=$(1)/view_$(2)_$(3).v DESIGN=greengage_ec_view SPEF= SDC=$(TOP_VIEW_SDC_$(2)) \
	  OUT=$(1)/view_$(2)_$(3).tsv $(STA) -no_init -no_splash -exit scripts/port_windows.tcl > $(1)/view_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(1)/view_$(2)_$(3).log; exit 1; }

endef

.PHONY: view-check-top view-check-top-bad
view-check-top: views-top ## each mode's Liberty views against the routed top, per port group at slow, typical and fast, into doc/integration_views.rst
	rm -rf $(VIEW_CHECK_DIR)
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
	  $(call view_windows,$(VIEW_CHECK_DIR),$(mode),$(corner),$(call view_check_lib,$(mode),$(corner)))))
	$(VIEW_CHECK) compare $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),--case $(mode) $(corner) \
	  $(VIEW_CHECK_DIR)/routed_$(mode)_$(corner).tsv $(VIEW_CHECK_DIR)/view_$(mode)_$(corner).tsv)) \
	  --tolerance $(VIEW_TOLERANCE) --out $(VIEW_CHECK_DIR)/integration_views.rst --make-command "$(VIEW_CHECK_COMMAND)"
	$(if $(VIEW_TABLE_DOC),cp $(VIEW_CHECK_DIR)/integration_views.rst $(VIEW_TABLE_DOC))

# HOLD PATH READING
# One port's worst hold path at slow in each mode, read in the router's
# session as the views are written, without the views' timing rule (as
# release 4.1 wrote them) and with it, and in the sign-off timer's session of
# the view check, with every cell's slew, load, delay and Liberty arc side by
# side (scripts/path_reading.tcl in each session, scripts/path_reading.py for
# the table). It reads the routed top as built, and its table goes into the
# run records as the view table goes into the notes.
VIEW_READING_PORT ?= cfg_in_valid
VIEW_READING_CORNER = slow
VIEW_READING_DIR ?= $(INTEGRATION_DIR)/view_reading
VIEW_READING_DOC ?= runs/paths/view_hold_path.rst
VIEW_READING_SESSIONS = plain rule check
view_reading_label_plain = router, no rule
view_reading_label_rule = router, views' rule
view_reading_label_check = sign-off timer
view_reading_timer_plain = $(PNR)
view_reading_timer_rule = $(PNR)
view_reading_timer_check = $(STA) -no_init -no_splash -exit
view_reading_read_plain = views
view_reading_read_rule = views
view_reading_read_check = check
view_reading_setting_rule = $(PNR_VIEW_SESSION)

# view_reading_session: mode, session
define view_reading_session
	@echo "hold path from $(VIEW_READING_PORT), $(1), $(view_reading_label_$(2))"
	@READ_SESSION=$(view_reading_read_$(2)) LIBS="$(TOP_VIEW_LIBS_$(VIEW_READING_CORNER))" \
	  DB=$(VIEW_CHECK_TOP)/final.odb NETLIST=$(VIEW_CHECK_TOP)/final.v DESIGN=greengage_ec RC_TCL=$(TOP_RC_TCL) \
	  SPEF=$(VIEW_CHECK_TOP)/final_$(VIEW_READING_CORNER).spef SDC=$(TOP_VIEW_SDC_$(1)) PORT=$(VIEW_READING_PORT) \
	  SETTING_TCL=$(view_reading_setting_$(2)) OUT=$(VIEW_READING_DIR)/$(1)_$(2) \
	  $(view_reading_timer_$(2)) scripts/path_reading.tcl > $(VIEW_READING_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEW_READING_DIR)/$(1)_$(2).log; exit 1; }

endef

.PHONY: view-path-reading
view-path-reading: views-top ## one port's worst hold path at slow per mode, read by the views' session and by the view check's, cell by cell, into runs/paths
	rm -rf $(VIEW_READING_DIR)
	mkdir -p $(VIEW_READING_DIR)
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach session,$(VIEW_READING_SESSIONS),$(call view_reading_session,$(mode),$(session))))
	python3 scripts/path_reading.py --corner $(VIEW_READING_CORNER) --port $(VIEW_READING_PORT) \
	  $(foreach session,$(VIEW_READING_SESSIONS),--label "$(view_reading_label_$(session))") \
	  $(foreach mode,$(VIEW_CHECK_MODES),--case $(mode) $(foreach session,$(VIEW_READING_SESSIONS),$(VIEW_READING_DIR)/$(mode)_$(session))) \
	  --command "make view-path-reading" -o $(VIEW_READING_DIR)/view_hold_path.rst > /dev/null
	$(if $(VIEW_READING_DOC),cp $(VIEW_READING_DIR)/view_hold_path.rst $(VIEW_READING_DOC))

# Three views that must be rejected, each leaving no table: the functional
# fast view read as the slow one, the capture view at slow as the writer left
# it, without the derates of its clock-to-output arcs, and the functional view
# at slow read in shift.
VIEW_CHECK_BAD_DIR = $(VIEW_CHECK_DIR)_bad
VIEW_CHECK_BAD_CASES = fast_as_slow underated wrong_mode
view_bad_mode_fast_as_slow = func
view_bad_lib_fast_as_slow = $(call view_check_lib,func,fast)
view_bad_reason_fast_as_slow = beyond $(VIEW_TOLERANCE)
view_bad_mode_underated = capture
view_bad_lib_underated = $(VIEW_CHECK_TOP)/views/raw/greengage_ec_capture_slow.lib
view_bad_reason_underated = beyond $(VIEW_TOLERANCE)
view_bad_mode_wrong_mode = shift
view_bad_lib_wrong_mode = $(call view_check_lib,func,slow)
view_bad_reason_wrong_mode = timed in the routed block only

# view_bad_case: case name
define view_bad_case
	$(call view_windows,$(VIEW_CHECK_BAD_DIR)/$(1),$(view_bad_mode_$(1)),slow,$(view_bad_lib_$(1)))
	@echo "$(VIEW_CHECK) compare --case $(view_bad_mode_$(1)) slow ... ($(notdir $(view_bad_lib_$(1)))) --tolerance $(VIEW_TOLERANCE)"
	@if $(VIEW_CHECK) compare --case $(view_bad_mode_$(1)) slow $(VIEW_CHECK_BAD_DIR)/$(1)/routed_$(view_bad_mode_$(1))_slow.tsv \
	  $(VIEW_CHECK_BAD_DIR)/$(1)/view_$(view_bad_mode_$(1))_slow.tsv --tolerance $(VIEW_TOLERANCE) \
	  --out $(VIEW_CHECK_BAD_DIR)/$(1)/integration_views.rst > $(VIEW_CHECK_BAD_DIR)/$(1)/compare.log 2>&1; then \
	  cat $(VIEW_CHECK_BAD_DIR)/$(1)/compare.log; echo "$(1): the view check passed a bad view"; exit 1; fi
	@grep -E '^FAIL' $(VIEW_CHECK_BAD_DIR)/$(1)/compare.log | head -4; grep 'passed' $(VIEW_CHECK_BAD_DIR)/$(1)/compare.log
	@grep -q '$(view_bad_reason_$(1))' $(VIEW_CHECK_BAD_DIR)/$(1)/compare.log \
	  || { echo "$(1): rejected, but not for '$(view_bad_reason_$(1))'"; exit 1; }
	@[ ! -e $(VIEW_CHECK_BAD_DIR)/$(1)/integration_views.rst ] || { echo "$(1): a table was left behind"; exit 1; }
	@echo "$(1): rejected"

endef

view-check-top-bad: views-top ## the view check must reject the fast view at slow, a view without derates and a view of the wrong mode
	rm -rf $(VIEW_CHECK_BAD_DIR)
	$(foreach case,$(VIEW_CHECK_BAD_CASES),$(call view_bad_case,$(case)))
	@echo "$(words $(VIEW_CHECK_BAD_CASES)) bad views rejected"
