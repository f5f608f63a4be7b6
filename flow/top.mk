# TOP LEVEL LAYOUT

TOP_DIR ?= $(or $(BUILD),build)/greengage_ec
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC ?= constraints/greengage_ec.func.sdc
TOP_SDC_BUDGET ?= constraints/clock_budget.tcl
TOP_PAIR_LEF ?= $(or $(BUILD),build)/ec_pair/views/ec_pair.lef
TOP_PAIR_LIB ?= $(or $(BUILD),build)/ec_pair/views/ec_pair_slow.lib
# Release 1.2's pins, which chip integration expects in place.
TOP_PIN_TABLE ?= views/release_1.2/greengage_ec.pins

TOP_KIT_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TOP_TECH_LEF ?= $(TOP_KIT_DIR)/lef/sg13g2_tech.lef
TOP_CELL_LEF ?= $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef
TOP_CELL_LIB ?= $(TOP_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_RC_TCL ?= $(TOP_KIT_DIR)/setRC.tcl

OPENROAD ?= openroad

TOP_ENV = THREADS=$(THREADS) TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(TOP_PAIR_LIB) TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) \
  CELL_LIB=$(TOP_CELL_LIB) RC_TCL=$(TOP_RC_TCL) PIN_TABLE=$(TOP_PIN_TABLE)

# STAMPS
# A stamp holds the router's version, the digests of a stage's inputs and its
# environment. It is rewritten only when these change, so a stage reruns on
# new content and never on a newer date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ $(if $(PNR_VERSION),$(PNR_VERSION);) sha256sum $(1); echo '$(TOP_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# top_run: log name, script, extra environment
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(2) -> $(TOP_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	  $(TOP_ENV) $(3) $(PNR) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/$(1).log
endef

.PHONY: floorplan-top place-top top-stamps
top-stamps:

$(TOP_DIR)/stamps/floorplan: top-stamps $(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_PAIR_LIB)
	$(call top_stamp,$(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_PAIR_LIB) $(TOP_PIN_TABLE) flow/top/floorplan.tcl \
	  flow/common/outline.tcl flow/common/pins.tcl $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_CELL_LIB))

$(TOP_DIR)/stamps/place: top-stamps $(TOP_DIR)/1_floorplan.odb $(TOP_PAIR_LIB)
	$(call top_stamp,$(TOP_DIR)/1_floorplan.odb $(TOP_PAIR_LEF) $(TOP_PAIR_LIB) flow/top/place.tcl flow/common/reset_tree.tcl \
	  flow/common/spares.tcl $(TOP_SDC) $(TOP_SDC_BUDGET) $(TOP_CELL_LIB) $(TOP_RC_TCL))

$(TOP_DIR)/stamps/image: top-stamps $(TOP_DIR)/2_place.odb
	$(call top_stamp,$(TOP_DIR)/2_place.def flow/top/image.tcl $(TOP_PAIR_LEF))

# FLOORPLAN
floorplan-top: $(TOP_DIR)/1_floorplan.odb ## floorplan the top: die, partitions, ports, grid, scan flops

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_run,1_floorplan,flow/top/floorplan.tcl)

# PLACEMENT
place-top: $(TOP_DIR)/2_place.odb $(TOP_DIR)/reports/place.png ## place the top's logic and stitch its scan segments

$(TOP_DIR)/2_place.odb: $(TOP_DIR)/stamps/place
	$(call top_run,2_place,flow/top/place.tcl)

# The router draws no pictures, so OpenROAD reads the DEF.
$(TOP_DIR)/reports/place.png: $(TOP_DIR)/stamps/image
	@echo "flow/top/image.tcl -> $@"
	@THREADS=$(THREADS) TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) PAIR_LEF=$(TOP_PAIR_LEF) \
	  IMAGE_DEF=$(TOP_DIR)/2_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/top/image.tcl > $(TOP_DIR)/logs/2_place_image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_place_image.log; exit 1; }

# CLOCK TREE, ROUTING AND FINAL VIEWS
TOP_CELL_LIB_FAST ?= $(TOP_KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TOP_PAIR_LIB_FAST ?= $(or $(BUILD),build)/ec_pair/views/ec_pair_fast.lib
TOP_RCX_RULES ?= $(TOP_KIT_DIR)/rcx_patterns.rules
TOP_SHIFT_SDC ?= constraints/greengage_ec.shift.sdc
TOP_CAPTURE_SDC ?= constraints/greengage_ec.capture.sdc
TOP_CELL_GDS ?= $(TOP_KIT_DIR)/gds/sg13g2_stdcell.gds
TOP_KLAYOUT_TECH ?= $(TOP_KIT_DIR)/sg13g2.lyt
TOP_PAIR_GDS ?= $(or $(BUILD),build)/ec_pair/final.gds
# Set to ec_pair to stream the top while the partition has no GDS yet; its
# abstract then stands in, and the result is for looking at, not for sign-off.
TOP_GDS_ALLOW_MISSING ?=
KLAYOUT ?= klayout

TOP_CORNER_ENV = CELL_LIB_FAST=$(TOP_CELL_LIB_FAST) PAIR_LIB_FAST=$(TOP_PAIR_LIB_FAST) RCX_RULES=$(TOP_RCX_RULES) \
  TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_CAPTURE_SDC=$(TOP_CAPTURE_SDC) CTS_ARGS='$(PNR_CTS_ARGS)'
TOP_STAGE_COMMON = flow/top/stage.tcl $(TOP_SDC) $(TOP_SDC_BUDGET) $(TOP_CELL_LIB) $(TOP_CELL_LIB_FAST) \
  $(TOP_PAIR_LIB) $(TOP_PAIR_LIB_FAST) $(TOP_PAIR_LEF) $(TOP_RC_TCL)

TOP_CORNERS := slow fast typ
TOP_SPEFS := $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/final_$(corner).spef)

.PHONY: cts-top route-top final-top gds-top clock-report-top views-top

$(TOP_DIR)/stamps/final_image: top-stamps $(TOP_DIR)/final.def
	$(call top_stamp,$(TOP_DIR)/final.def flow/top/image.tcl $(TOP_PAIR_LEF))

$(TOP_DIR)/stamps/cts: top-stamps $(TOP_DIR)/2_place.odb $(TOP_PAIR_LIB_FAST)
	$(call top_stamp,$(TOP_DIR)/2_place.odb flow/top/cts.tcl tools/tools.mk $(TOP_STAGE_COMMON))

$(TOP_DIR)/stamps/route: top-stamps $(TOP_DIR)/3_cts.odb $(TOP_PAIR_LIB_FAST)
	$(call top_stamp,$(TOP_DIR)/3_cts.odb flow/top/route.tcl $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(TOP_STAGE_COMMON))

$(TOP_DIR)/stamps/final: top-stamps $(TOP_DIR)/4_route.odb $(TOP_PAIR_LIB_FAST)
	$(call top_stamp,$(TOP_DIR)/4_route.odb flow/top/final.tcl flow/common/spares.tcl flow/common/reset_tree.tcl $(TOP_CAPTURE_SDC) $(TOP_STAGE_COMMON) $(TOP_RCX_RULES))

$(TOP_DIR)/stamps/gds: top-stamps $(TOP_DIR)/final.def
	$(call top_stamp,$(TOP_DIR)/final.def flow/top/gds.py $(TOP_CELL_GDS) $(TOP_KLAYOUT_TECH) \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_PAIR_LEF) $(wildcard $(TOP_PAIR_GDS)))

# CLOCK TREE
cts-top: $(TOP_DIR)/3_cts.odb ## build the top's clock trees and repair setup and hold at slow and fast

$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_run,3_cts,flow/top/cts.tcl,$(TOP_CORNER_ENV))

# ROUTING
route-top: $(TOP_DIR)/4_route.odb ## route the top with antenna diodes and fill

$(TOP_DIR)/4_route.odb: $(TOP_DIR)/stamps/route
	$(call top_run,4_route,flow/top/route.tcl,$(TOP_CORNER_ENV))

# FINAL VIEWS
final-top: $(TOP_DIR)/final.odb $(TOP_SPEFS) $(TOP_DIR)/reports/final.png ## final database, DEF, netlist and SPEF at slow, fast and typical

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/final
	$(call top_run,5_final,flow/top/final.tcl,$(TOP_CORNER_ENV))

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# The router's own extraction carries 2 ohm cuts and more capacitance on
# short nets than sign-off's, so OpenROAD extracts the routed DEF as
# sign-off does, as for the partition.
$(TOP_DIR)/stamps/extract: top-stamps $(TOP_DIR)/final.def
	$(call top_stamp,$(TOP_DIR)/final.def flow/top/extract.tcl flow/common/extraction.tcl $(TOP_TECH_LEF) $(TOP_CELL_LEF) \
	  $(TOP_PAIR_LEF) $(TOP_RCX_RULES))

$(TOP_DIR)/final_slow.spef: $(TOP_DIR)/stamps/extract
	@mkdir -p $(TOP_DIR)/logs
	@echo "flow/top/extract.tcl -> $(TOP_DIR)/logs/5_extract.log"
	@start=$$(date +%s); \
	  $(TOP_ENV) RCX_RULES=$(TOP_RCX_RULES) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/top/extract.tcl \
	    > $(TOP_DIR)/logs/5_extract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/5_extract.log; exit 1; }; \
	  echo "5_extract: $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/5_extract.log

$(filter-out %_slow.spef,$(TOP_SPEFS)): $(TOP_DIR)/final_slow.spef

$(TOP_DIR)/reports/final.png: $(TOP_DIR)/stamps/final_image
	@echo "flow/top/image.tcl -> $@"
	@THREADS=$(THREADS) TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) PAIR_LEF=$(TOP_PAIR_LEF) \
	  IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/top/image.tcl > $(TOP_DIR)/logs/5_final_image.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_final_image.log; exit 1; }

# VIEWS
# A Liberty view for each mode and corner. The functional views keep the
# names that chip integration reads already.
TOP_CELL_LIB_TYP ?= $(TOP_KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TOP_PAIR_LIB_TYP ?= $(or $(BUILD),build)/ec_pair/views/ec_pair_typ.lib
TOP_VIEW_MODES := func shift capture
TOP_VIEW_SDC_func = $(TOP_SDC)
TOP_VIEW_SDC_shift = $(TOP_SHIFT_SDC)
TOP_VIEW_SDC_capture = $(TOP_CAPTURE_SDC)
top_view_name = greengage_ec_$(if $(filter func,$(1)),,$(1)_)$(2)
TOP_VIEWS := $(TOP_DIR)/views/greengage_ec.lef \
  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/views/$(call top_view_name,$(mode),$(corner)).lib))
TOP_VIEW_LIBS_slow = $(TOP_CELL_LIB) $(TOP_PAIR_LIB)
TOP_VIEW_LIBS_fast = $(TOP_CELL_LIB_FAST) $(TOP_PAIR_LIB_FAST)
TOP_VIEW_LIBS_typ = $(TOP_CELL_LIB_TYP) $(TOP_PAIR_LIB_TYP)
VIEW_DERATE = python3 scripts/view_derate.py

$(TOP_DIR)/stamps/views: top-stamps $(TOP_DIR)/final.odb $(TOP_SPEFS) $(TOP_PAIR_LIB) $(TOP_PAIR_LIB_FAST) $(TOP_PAIR_LIB_TYP)
	$(call top_stamp,$(TOP_DIR)/final.odb $(TOP_SPEFS) flow/top/views.tcl flow/top/abstract.tcl flow/top.mk $(PNR_VIEW_SESSION) \
	  scripts/view_derate.py $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(TOP_SDC_BUDGET) \
	  $(TOP_CELL_LIB) $(TOP_CELL_LIB_FAST) $(TOP_CELL_LIB_TYP) \
	  $(TOP_PAIR_LIB) $(TOP_PAIR_LIB_FAST) $(TOP_PAIR_LIB_TYP) $(TOP_RC_TCL))

views-top: $(TOP_VIEWS) ## abstract LEF and a Liberty view per mode and corner of greengage_ec

# The writer's first line names the tool, so it is replaced by the script's
# name, as for the partition's views. flow/top.mk is in the stamp for that reason.
$(TOP_DIR)/views/greengage_ec.lef: $(TOP_DIR)/stamps/views
	$(call top_run,7_abstract,flow/top/abstract.tcl)
	@sed -i -e '1i # generated by flow/top/abstract.tcl' -e '1{/generated-by:/d}' $@

# One session a mode and corner: with several corners loaded, every view
# would get the slow corner's clock-to-output. The writer's own file stays
# under views/raw, and the derated copy is the view.
# top_view_rule: mode, corner
define top_view_rule
$(TOP_DIR)/views/$(call top_view_name,$(1),$(2)).lib: $(TOP_DIR)/stamps/views
	$$(call top_run,7_view_$(1)_$(2),flow/top/views.tcl,VIEW_CORNER=$(2) VIEW_SDC=$(TOP_VIEW_SDC_$(1)) \
	  VIEW_LIBRARY=$(call top_view_name,$(1),$(2)) VIEW_OUT=$(TOP_DIR)/views/raw/greengage_ec_$(1)_$(2).lib \
	  VIEW_LIBS='$(TOP_VIEW_LIBS_$(2))' VIEW_SESSION_TCL=$(PNR_VIEW_SESSION))
	@$(VIEW_DERATE) $(TOP_DIR)/views/raw/greengage_ec_$(1)_$(2).lib --sdc $(TOP_VIEW_SDC_$(1)) \
	  --header '/* generated by flow/top/views.tcl and scripts/view_derate.py */' -o $$@

endef
$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call top_view_rule,$(mode),$(corner)))))

# GDS
gds-top: $(TOP_DIR)/final.gds ## stream the top with the kit's cells and the partition's GDS

$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	@echo "flow/top/gds.py -> $@"
	@$(KLAYOUT) -zz -r flow/top/gds.py -rd def_file=$(TOP_DIR)/final.def -rd out=$@ \
	  -rd tech=$(TOP_KLAYOUT_TECH) -rd "lefs=$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_PAIR_LEF)" \
	  -rd cells=$(TOP_CELL_GDS) -rd "blocks=$(wildcard $(TOP_PAIR_GDS))" \
	  -rd allow_missing=$(TOP_GDS_ALLOW_MISSING) > $(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1; }
	@tail -3 $(TOP_DIR)/logs/6_gds.log

# CLOCK REPORT
# Flat where the partition's routed netlist and SPEF exist, else the top alone.
TOP_PAIR_FINAL_NETLIST ?= $(or $(BUILD),build)/ec_pair/final.v
TOP_PAIR_SPEF_STEM ?= $(or $(BUILD),build)/ec_pair/views/ec_pair
TOP_SRAM_LIB_DIR ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_SRAM_LIB ?= $(foreach sram,$(SRAMS),$(TOP_SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
TOP_SRAM_LIB_FAST ?= $(foreach sram,$(SRAMS),$(TOP_SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

clock-report-top: $(TOP_DIR)/final.odb ## insertion and skew of clk_sym over every register of the block
	$(call top_run,7_clock_report,flow/top/clock_report.tcl,$(TOP_CORNER_ENV) \
	  PAIR_FINAL_NETLIST=$(TOP_PAIR_FINAL_NETLIST) PAIR_SPEF_SLOW=$(TOP_PAIR_SPEF_STEM)_slow.spef \
	  PAIR_SPEF_FAST=$(TOP_PAIR_SPEF_STEM)_fast.spef SRAM_LIB='$(TOP_SRAM_LIB)' SRAM_LIB_FAST='$(TOP_SRAM_LIB_FAST)')
	@cat $(TOP_DIR)/reports/clock_report.rpt
