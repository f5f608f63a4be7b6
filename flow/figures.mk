# TIMING FIGURES

FIG_BUILD ?= $(or $(BUILD),build)
FIG_DIR ?= $(FIG_BUILD)/figures
FIG_SIGNOFF ?= build/signoff
FIG_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
FIG_SRAM ?= $(SRAMS)
FIG_THREADS ?= $(or $(THREADS),2)

STA ?= sta

FIG_PAIR_DIR = $(FIG_BUILD)/ec_pair
FIG_TOP_DIR ?= $(FIG_BUILD)/greengage_ec
FIG_PAIR_CROSSINGS = $(FIG_SIGNOFF)/ec_pair/crossings/crossings.tsv
FIG_TOP_CROSSINGS ?= $(FIG_SIGNOFF)/greengage_ec/crossings/crossings.tsv

# LIBERTY BY CORNER
# The cells' Liberty is the platform's copy, which the layout and sign-off
# read. The kit's own copy is a later revision with cells 3 to 5% slower at
# slow, and it read the partition's setup 0.2 to 0.35 ns short of sign-off.
FIG_CELL_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
FIG_LIBS_slow = $(FIG_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(FIG_SRAM),$(FIG_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
FIG_LIBS_fast = $(FIG_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FIG_SRAM),$(FIG_KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
FIG_LIBS_typ = $(FIG_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(FIG_SRAM),$(FIG_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# INPUTS BY LEVEL
# $(call FIG_INPUTS_level,corner) and $(call FIG_SDC_level,mode)
FIG_INPUTS_ec_pair = $(FIG_PAIR_DIR)/final.v $(FIG_PAIR_DIR)/views/ec_pair_$(1).spef
FIG_INPUTS_greengage_ec = $(FIG_TOP_DIR)/final.v $(FIG_TOP_DIR)/final_$(1).spef $(FIG_PAIR_DIR)/views/ec_pair_$(1).lib
FIG_INPUTS_flat = $(FIG_PAIR_DIR)/final.v $(FIG_PAIR_DIR)/views/ec_pair_$(1).spef \
  $(FIG_TOP_DIR)/final.v $(FIG_TOP_DIR)/final_$(1).spef
FIG_SDC_ec_pair = constraints/ec_pair.$(1).sdc
FIG_SDC_greengage_ec = constraints/greengage_ec.$(1).sdc
FIG_SDC_flat = constraints/greengage_ec.$(1).sdc

# $(call fig_env,level,mode,corner)
fig_env = LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(FIG_LIBS_$(3))" SDC=$(call FIG_SDC_$(1),$(2)) \
  PAIR_NETLIST=$(FIG_PAIR_DIR)/final.v PAIR_SPEF=$(FIG_PAIR_DIR)/views/ec_pair_$(3).spef \
  PAIR_LIB=$(FIG_PAIR_DIR)/views/ec_pair_$(3).lib \
  TOP_NETLIST=$(FIG_TOP_DIR)/final.v TOP_SPEF=$(FIG_TOP_DIR)/final_$(3).spef \
  PAIR_CROSSINGS=$(FIG_PAIR_CROSSINGS) TOP_CROSSINGS=$(FIG_TOP_CROSSINGS)

FIG_LEVELS ?= ec_pair greengage_ec flat
FIG_MODES = func shift capture
FIG_CORNERS ?= slow fast
FIG_SESSIONS = $(foreach level,$(FIG_LEVELS),$(foreach mode,$(FIG_MODES),$(foreach corner,$(FIG_CORNERS),$(level)_$(mode)_$(corner))))
FIG_OUTPUTS = $(FIG_SESSIONS:%=$(FIG_DIR)/sessions/%.txt)

# SESSIONS
# One sta session a level, mode and corner. With several corners loaded in
# one session the partition's view takes the wrong delays. A session reruns
# when its stamp (the command and the digests of its inputs) changes, and a
# missing input fails at the stamp.
.PHONY: figures-stamps
figures-stamps:

define fig_session
$(FIG_DIR)/stamps/$(1)_$(2)_$(3): figures-stamps
	@mkdir -p $$(@D)
	@{ $(STA) -version; echo '$(call fig_env,$(1),$(2),$(3))'; \
	  sha256sum $(call FIG_INPUTS_$(1),$(3)) $(FIG_LIBS_$(3)) $(call FIG_SDC_$(1),$(2)) scripts/timing_figures.tcl \
	    $$(wildcard $(FIG_PAIR_CROSSINGS) $(FIG_TOP_CROSSINGS)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FIG_DIR)/sessions/$(1)_$(2)_$(3).txt: $(FIG_DIR)/stamps/$(1)_$(2)_$(3)
	@mkdir -p $$(@D) $(FIG_DIR)/logs
	@echo "timing figures, $(1) $(2) $(3) -> $(FIG_DIR)/logs/$(1)_$(2)_$(3).log"
	@rm -f $$@
	@start=$$$$(date +%s); \
	  $(call fig_env,$(1),$(2),$(3)) OUTPUT=$$@ \
	    $(STA) -threads $(FIG_THREADS) -no_init -no_splash -exit scripts/timing_figures.tcl \
	    > $(FIG_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(FIG_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }; \
	  test -s $$@ || { echo "$(1) $(2) $(3): the session wrote no output"; exit 1; }; \
	  echo "$(1) $(2) $(3): $$$$(( $$$$(date +%s) - start )) s"

endef
$(foreach level,$(FIG_LEVELS),$(foreach mode,$(FIG_MODES),$(foreach corner,$(FIG_CORNERS),\
  $(eval $(call fig_session,$(level),$(mode),$(corner))))))

# TABLES
# Generated pages name the build, the command and the commit they came from.
# Status runs without optional locks, so that it never rewrites the index.
FIG_TABLES = python3 scripts/timing_tables.py
fig_commit = $$(git rev-parse --short HEAD)$$(changed=$$(git --no-optional-locks status --porcelain \
  --untracked-files=no | cut -c4- | paste -sd ' ' -); test -z "$$changed" || echo " with changes to $$changed")
fig_origin = from the sessions on $(FIG_BUILD) by make BUILD=$(FIG_BUILD) timing-figures, commit $(fig_commit)

.PHONY: timing-figures timing-figures-bad
timing-figures: $(FIG_OUTPUTS) ## slack by check, reset trees, clock gates, insertion and worst paths of every level, mode and corner
	$(FIG_TABLES) --sessions $(FIG_DIR)/sessions --origin "$(fig_origin)" \
	  --pair-crossings $(FIG_PAIR_CROSSINGS) --top-crossings $(FIG_TOP_CROSSINGS) \
	  --figures runs/timing_figures.rst --reset-doc doc/stop_restart_reset_timing.rst --paths runs/paths

timing-figures-bad: $(FIG_DIR)/sessions/ec_pair_func_fast.txt ## the table script must reject a session output with a missing section and one with an unparsed line
	$(FIG_TABLES) --write-bad $(FIG_DIR)/bad --from $<
	$(FIG_TABLES) --check $(FIG_DIR)/bad/missing_section.txt $(FIG_DIR)/bad/unparsed_line.txt --expect-fail

# MACRO PATHS
# Setup at slow into every table bank's address, data and enable pins and
# from its read data, on the routed partition in the functional mode.
.PHONY: macro-paths
macro-paths: $(FIG_PAIR_DIR)/final.v $(FIG_PAIR_DIR)/views/ec_pair_slow.spef ## setup at slow of every path into and out of the table banks, by bank and pin group
	@mkdir -p $(FIG_DIR)
	$(call fig_env,ec_pair,func,slow) OUTPUT=$(FIG_DIR)/macro_paths.txt \
	  $(STA) -threads $(FIG_THREADS) -no_init -no_splash -exit scripts/macro_paths.tcl > $(FIG_DIR)/macro_paths.log 2>&1 \
	  || { tail -20 $(FIG_DIR)/macro_paths.log; exit 1; }
	@head -40 $(FIG_DIR)/macro_paths.txt
