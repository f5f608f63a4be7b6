# PARTITION
PAIR_DIR     ?= $(or $(BUILD),build)/ec_pair
PAIR_NETLIST ?= $(PAIR_DIR)/synth.v
PAIR_SDC     ?= constraints/ec_pair.func.sdc
PAIR_SHIFT_SDC ?= constraints/ec_pair.shift.sdc
PAIR_CAPTURE_SDC ?= constraints/ec_pair.capture.sdc
PAIR_VIEW_DB ?= $(PAIR_DIR)/final.odb
PAIR_VIEW_SPEF ?= $(if $(filter %/final.odb,$(PAIR_VIEW_DB)),$(PAIR_DIR)/views/ec_pair)
PAIR_CORNERS := slow fast typ
PAIR_SPEFS := $(foreach corner,$(PAIR_CORNERS),$(PAIR_DIR)/views/ec_pair_$(corner).spef)
# The frozen core: 891,641 um2 of routed cells and macros at the RTL freeze
# (commit 371bc84) over 0.66 is 1,350,971 um2; the 3:2 die then gives 240 rows
# of 3.78 um and 3091 sites of 0.48 um, 1483.68 x 907.20 um (66.2%).
# Empty, the floorplan derives the core from the netlist instead.
PAIR_CORE_SIZE ?= 1483.68 907.20
# Release 1.2's pins, which chip integration expects in place, and the memory
# test's pins added on the south edge (scripts/memtest_pins.py).
PAIR_PIN_TABLE ?= views/release_4.0/ec_pair.pins
# Placement and tree scripts, which a build of earlier scripts replaces
# (flow/clock_stability.mk).
PAIR_PLACE_SCRIPT ?= flow/pair/place.tcl
PAIR_CTS_SCRIPT ?= flow/pair/cts.tcl

# KIT
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
KIT_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SRAM       ?= $(or $(SRAMS),RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2)
KIT_TECH_LEF   ?= $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF   ?= $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_MACRO_LEFS ?= $(foreach sram,$(KIT_SRAM),$(KIT_SRAM_DIR)/lef/$(sram).lef)
KIT_LIBS_SLOW  ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(KIT_SRAM),$(KIT_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
KIT_LIBS_FAST  ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(KIT_SRAM),$(KIT_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
KIT_LIBS_TYP   ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(KIT_SRAM),$(KIT_SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
KIT_RC_TCL     ?= $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_DONT_USE   ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
KIT_LYT        ?= $(KIT_DIR)/sg13g2.lyt
KIT_GDS        ?= $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(KIT_SRAM),$(KIT_SRAM_DIR)/gds/$(sram).gds)

# TOOLS
# PNR, PNR_PAIR_CTS_ARGS, PNR_VIEW_SESSION and THREADS come from tools/tools.mk. PNR runs one Tcl
# script in batch. PNR_PAIR_CTS_ARGS holds the router's own options of its
# tree builder, which only release 4.0's tree script reads (the clock tree
# stability check's bad case).
PNR      ?= $(error PNR is not set, include tools/tools.mk ahead of flow/pair.mk)
THREADS  ?= 4
PAIR_CTS_ARGS ?= $(PNR_PAIR_CTS_ARGS)
# The timing rule that the views' sessions source (flow/pair/views.tcl).
PNR_VIEW_SESSION ?= $(error PNR_VIEW_SESSION is not set, include tools/tools.mk ahead of flow/pair.mk)
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PAIR_ENV = THREADS=$(THREADS) PAIR_DIR=$(PAIR_DIR) PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(PAIR_SDC) \
  PAIR_SHIFT_SDC=$(PAIR_SHIFT_SDC) PAIR_CAPTURE_SDC=$(PAIR_CAPTURE_SDC) \
  PAIR_VIEW_DB=$(PAIR_VIEW_DB) PAIR_VIEW_SPEF=$(PAIR_VIEW_SPEF) \
  PAIR_CTS_ARGS='$(PAIR_CTS_ARGS)' \
  PAIR_CORE_SIZE='$(PAIR_CORE_SIZE)' PAIR_PIN_TABLE=$(PAIR_PIN_TABLE) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) \
  KIT_MACRO_LEFS='$(KIT_MACRO_LEFS)' KIT_LIBS_SLOW='$(KIT_LIBS_SLOW)' KIT_LIBS_FAST='$(KIT_LIBS_FAST)' \
  KIT_LIBS_TYP='$(KIT_LIBS_TYP)' KIT_RC_TCL=$(KIT_RC_TCL) KIT_RCX_RULES=$(KIT_RCX_RULES) \
  KIT_DONT_USE='$(KIT_DONT_USE)'

PAIR_COMMON := $(wildcard flow/common/*.tcl) constraints/clock_budget.tcl
PAIR_LEFS   := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)
PAIR_LIBS   := $(KIT_LIBS_SLOW) $(KIT_LIBS_FAST) $(KIT_LIBS_TYP)

# STAMPS
# A stamp holds the router's version and the hashes of a stage's inputs and
# settings. It is rewritten only when they change, so a stage reruns on new
# content and never on a newer date alone.
define pair_stamp
	@mkdir -p $(@D)
	@{ $(if $(PNR_VERSION),$(PNR_VERSION);) sha256sum $(1); echo "$(PAIR_ENV)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# pair_run: log name, script, extra environment
define pair_run
	@mkdir -p $(PAIR_DIR)/logs $(PAIR_DIR)/reports
	@echo "$(2) -> $(PAIR_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	  $(PAIR_ENV) $(3) $(PNR) $(2) > $(PAIR_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(PAIR_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(PAIR_DIR)/logs/$(1).log
endef

.PHONY: floorplan-pair place-pair cts-pair route-pair final-pair views-pair pair-stamps
pair-stamps:

$(PAIR_DIR)/stamps/floorplan: pair-stamps $(PAIR_NETLIST)
	$(call pair_stamp,$(PAIR_NETLIST) $(PAIR_PIN_TABLE) flow/pair/floorplan.tcl $(PAIR_COMMON) $(PAIR_LEFS))

$(PAIR_DIR)/stamps/place: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/1_floorplan.odb $(PAIR_PLACE_SCRIPT) $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_LIBS))

$(PAIR_DIR)/stamps/image: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/2_place.def flow/pair/image.tcl $(PAIR_LEFS))

$(PAIR_DIR)/stamps/cts: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/2_place.odb $(PAIR_CTS_SCRIPT) $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_CAPTURE_SDC) $(PAIR_LIBS))

$(PAIR_DIR)/stamps/route: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/3_cts.odb flow/pair/route.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_CAPTURE_SDC) $(PAIR_LIBS) \
	  $(KIT_RCX_RULES))

$(PAIR_DIR)/stamps/route_image: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/4_route.def flow/pair/image.tcl $(PAIR_LEFS))

$(PAIR_DIR)/stamps/final: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/4_route.odb flow/pair/final.tcl $(PAIR_COMMON) $(PAIR_LIBS))

$(PAIR_DIR)/stamps/extract: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/final.def flow/pair/extract.tcl $(PAIR_COMMON) $(PAIR_LEFS) $(KIT_RCX_RULES))

$(PAIR_DIR)/stamps/final_timing: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/final.odb $(PAIR_SPEFS) flow/pair/final_timing.tcl $(PAIR_COMMON) $(PAIR_SDC) \
	  $(PAIR_SHIFT_SDC) $(PAIR_CAPTURE_SDC) $(PAIR_LIBS))

$(PAIR_DIR)/stamps/gds: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/final.def flow/pair/gds.py $(KIT_LYT) $(PAIR_LEFS) $(KIT_GDS))

$(PAIR_DIR)/stamps/views: pair-stamps
	$(call pair_stamp,$(PAIR_VIEW_DB) $(if $(PAIR_VIEW_SPEF),$(PAIR_SPEFS)) \
	  flow/pair/views.tcl flow/pair/abstract.tcl flow/pair.mk $(PNR_VIEW_SESSION) $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_LIBS) $(KIT_RCX_RULES))

# FLOORPLAN
floorplan-pair: $(PAIR_DIR)/1_floorplan.odb ## outline, macros, pins, scan flops and power grid of ec_pair

$(PAIR_DIR)/1_floorplan.odb: $(PAIR_DIR)/stamps/floorplan
	$(call pair_run,1_floorplan,flow/pair/floorplan.tcl)

# PLACEMENT
place-pair: $(PAIR_DIR)/2_place.odb $(PAIR_DIR)/reports/place.png ## place ec_pair and stitch its scan chains

$(PAIR_DIR)/stamps/place: $(PAIR_DIR)/1_floorplan.odb

$(PAIR_DIR)/2_place.odb: $(PAIR_DIR)/stamps/place
	$(call pair_run,2_place,$(PAIR_PLACE_SCRIPT))

$(PAIR_DIR)/2_place.def: $(PAIR_DIR)/2_place.odb

$(PAIR_DIR)/stamps/image: $(PAIR_DIR)/2_place.def

# The router draws no pictures, so OpenROAD draws the placed DEF.
$(PAIR_DIR)/reports/place.png: $(PAIR_DIR)/stamps/image
	@mkdir -p $(@D)
	@echo "flow/pair/image.tcl -> $@"
	@$(PAIR_ENV) PAIR_IMAGE_DEF=$(PAIR_DIR)/2_place.def PAIR_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/pair/image.tcl > $(PAIR_DIR)/logs/2_place_image.log 2>&1 \
	  || { tail -20 $(PAIR_DIR)/logs/2_place_image.log; exit 1; }

# CLOCK TREE
cts-pair: $(PAIR_DIR)/3_cts.odb ## clock tree of ec_pair with its macro branches, then setup and hold repair

$(PAIR_DIR)/stamps/cts: $(PAIR_DIR)/2_place.odb

$(PAIR_DIR)/3_cts.odb: $(PAIR_DIR)/stamps/cts
	$(call pair_run,3_cts,$(PAIR_CTS_SCRIPT))

$(PAIR_DIR)/3_cts.def: $(PAIR_DIR)/3_cts.odb

# ROUTING
route-pair: $(PAIR_DIR)/4_route.odb $(PAIR_DIR)/reports/route.png ## route ec_pair on Metal2 to Metal5, fill and check it

$(PAIR_DIR)/stamps/route: $(PAIR_DIR)/3_cts.odb

$(PAIR_DIR)/4_route.odb: $(PAIR_DIR)/stamps/route
	$(call pair_run,4_route,flow/pair/route.tcl)

$(PAIR_DIR)/4_route.def: $(PAIR_DIR)/4_route.odb

$(PAIR_DIR)/stamps/route_image: $(PAIR_DIR)/4_route.def

$(PAIR_DIR)/reports/route.png: $(PAIR_DIR)/stamps/route_image
	@mkdir -p $(@D)
	@echo "flow/pair/image.tcl -> $@"
	@$(PAIR_ENV) PAIR_IMAGE_DEF=$(PAIR_DIR)/4_route.def PAIR_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/pair/image.tcl > $(PAIR_DIR)/logs/4_route_image.log 2>&1 \
	  || { tail -20 $(PAIR_DIR)/logs/4_route_image.log; exit 1; }

# FINAL
PAIR_FINAL := $(PAIR_DIR)/final.odb $(PAIR_DIR)/final.def $(PAIR_DIR)/final.v $(PAIR_DIR)/final.gds $(PAIR_SPEFS) \
  $(PAIR_DIR)/reports/final_timing.txt

final-pair: $(PAIR_FINAL) ## final database, DEF, netlist, GDS, SPEF and timing reports of ec_pair

$(PAIR_DIR)/stamps/final: $(PAIR_DIR)/4_route.odb

$(PAIR_DIR)/final.odb: $(PAIR_DIR)/stamps/final
	$(call pair_run,5_final,flow/pair/final.tcl)

$(PAIR_DIR)/final.def $(PAIR_DIR)/final.v: $(PAIR_DIR)/final.odb

# The router's own extraction puts about 14% more capacitance on short nets
# than sign-off's, so OpenROAD extracts the routed DEF as sign-off does.
$(PAIR_DIR)/stamps/extract: $(PAIR_DIR)/final.def

$(PAIR_DIR)/views/ec_pair_slow.spef: $(PAIR_DIR)/stamps/extract
	@mkdir -p $(PAIR_DIR)/logs
	@echo "flow/pair/extract.tcl -> $(PAIR_DIR)/logs/5_extract.log"
	@start=$$(date +%s); \
	  $(PAIR_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/pair/extract.tcl \
	    > $(PAIR_DIR)/logs/5_extract.log 2>&1 || { tail -20 $(PAIR_DIR)/logs/5_extract.log; exit 1; }; \
	  echo "5_extract: $$(( $$(date +%s) - start )) s" | tee -a $(PAIR_DIR)/logs/5_extract.log

$(filter-out %_slow.spef,$(PAIR_SPEFS)): $(PAIR_DIR)/views/ec_pair_slow.spef

$(PAIR_DIR)/stamps/final_timing: $(PAIR_DIR)/final.odb $(PAIR_SPEFS)

$(PAIR_DIR)/reports/final_timing.txt: $(PAIR_DIR)/stamps/final_timing
	$(call pair_run,5_final_timing,flow/pair/final_timing.tcl)

$(PAIR_DIR)/stamps/gds: $(PAIR_DIR)/final.def

# KLayout streams the DEF with the kit's cell and SRAM layouts.
$(PAIR_DIR)/final.gds: $(PAIR_DIR)/stamps/gds
	@echo "flow/pair/gds.py -> $@"
	@$(PYTHON_EXE) flow/pair/gds.py --def $(PAIR_DIR)/final.def --tech $(KIT_LYT) \
	  $(foreach lef,$(PAIR_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) --top ec_pair -o $@ \
	  > $(PAIR_DIR)/logs/5_gds.log 2>&1 || { tail -20 $(PAIR_DIR)/logs/5_gds.log; exit 1; }

# VIEWS
PAIR_VIEWS := $(PAIR_DIR)/views/ec_pair.lef $(foreach corner,$(PAIR_CORNERS),$(PAIR_DIR)/views/ec_pair_$(corner).lib)

views-pair: $(PAIR_VIEWS) ## abstract LEF and one Liberty view per corner of ec_pair

$(PAIR_DIR)/stamps/views: $(PAIR_VIEW_DB) $(if $(PAIR_VIEW_SPEF),$(PAIR_SPEFS))

# The writer's first line, which names the tool and its version, is replaced
# by the script's name, so that the views committed under views/ec_pair name
# no tool. flow/pair.mk is in the views' stamp for that reason.
$(PAIR_DIR)/views/ec_pair.lef: $(PAIR_DIR)/stamps/views
	$(call pair_run,6_abstract,flow/pair/abstract.tcl)
	@sed -i -e '1i # generated by flow/pair/abstract.tcl' -e '1{/generated-by:/d}' $@

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output.
$(PAIR_DIR)/views/ec_pair_%.lib: $(PAIR_DIR)/stamps/views
	$(call pair_run,6_view_$*,flow/pair/views.tcl,PAIR_CORNER=$* VIEW_SESSION_TCL=$(PNR_VIEW_SESSION))
	@sed -i -e '1i /* generated by flow/pair/views.tcl */' -e '1{/generated-by:/d}' $@

# TRIAL GLOBAL ROUTE
# Global routing of the placement before the clock tree, which decides the
# floorplan's channel and corridor widths; the picture draws the placement
# under the overflow regions of the congestion report.
PAIR_TRIAL_DIR ?= $(PAIR_DIR)/trial_route
.PHONY: trial-route-pair
trial-route-pair: $(PAIR_DIR)/2_place.odb ## global route of the placed ec_pair with its overflow and congestion picture
	$(call pair_run,2_trial_route,flow/pair/trial_route.tcl,PAIR_TRIAL_DIR=$(PAIR_TRIAL_DIR))
	@grep -E "Total|overflow" $(PAIR_DIR)/logs/2_trial_route.log | tail -12
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(PAIR_DIR)/2_place.def --report $(PAIR_TRIAL_DIR)/congestion.rpt \
	  --log $(PAIR_DIR)/logs/2_trial_route.log -o $(PAIR_TRIAL_DIR)/congestion.png

# The final placement routes globally without overflow. The bad case gives
# the check a copy of the log whose total line reads 72 tracks, as release
# 4.0's placement did, and must see it fail.
.PHONY: trial-route-overflow trial-route-overflow-bad
trial-route-overflow: trial-route-pair ## the trial global route of the final placement has no overflow
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(PAIR_DIR)/2_place.def --report $(PAIR_TRIAL_DIR)/congestion.rpt \
	  --log $(PAIR_DIR)/logs/2_trial_route.log -o $(PAIR_TRIAL_DIR)/congestion.png --max-overflow 0

trial-route-overflow-bad: trial-route-pair ## the overflow check must reject a log with 72 tracks of overflow
	@mkdir -p $(PAIR_TRIAL_DIR)/bad
	sed -E 's/^(Total +[0-9]+ +[0-9]+ +[0-9.]+% +)[0-9]+ \/ +[0-9]+ \/ +[0-9]+/\172 \/ 0 \/ 72/' \
	  $(PAIR_DIR)/logs/2_trial_route.log > $(PAIR_TRIAL_DIR)/bad/2_trial_route.log
	grep -qE '^Total .* 72 / 0 / 72' $(PAIR_TRIAL_DIR)/bad/2_trial_route.log
	! $(PYTHON_EXE) scripts/congestion_picture.py --def $(PAIR_DIR)/2_place.def --report $(PAIR_TRIAL_DIR)/congestion.rpt \
	  --log $(PAIR_TRIAL_DIR)/bad/2_trial_route.log -o $(PAIR_TRIAL_DIR)/bad/congestion.png --max-overflow 0
