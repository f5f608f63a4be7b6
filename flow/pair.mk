# PARTITION
PAIR_DIR     ?= $(or $(BUILD),build)/ec_pair
PAIR_NETLIST ?= $(PAIR_DIR)/synth.v
PAIR_SDC     ?= constraints/ec_pair.func.sdc
PAIR_VIEW_DB ?= $(PAIR_DIR)/2_place.odb
PAIR_CORE_SIZE ?=
PAIR_CORNERS := slow fast typ

# KIT
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
KIT_DIR        ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SRAM       ?= RM_IHPSG13_2P_512x32_c2_bm_bist
KIT_TECH_LEF   ?= $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF   ?= $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_MACRO_LEFS ?= $(KIT_SRAM_DIR)/lef/$(KIT_SRAM).lef
KIT_LIBS_SLOW  ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM_DIR)/lib/$(KIT_SRAM)_slow_1p08V_125C.lib
KIT_LIBS_FAST  ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_SRAM_DIR)/lib/$(KIT_SRAM)_fast_1p32V_m55C.lib
KIT_LIBS_TYP   ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM_DIR)/lib/$(KIT_SRAM)_typ_1p20V_25C.lib
KIT_RC_TCL     ?= $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_DONT_USE   ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# TOOLS
# PNR and THREADS come from tools/tools.mk. PNR runs one Tcl script in batch.
PNR      ?= $(error PNR is not set, include tools/tools.mk ahead of flow/pair.mk)
THREADS  ?= 4
OPENROAD ?= openroad

PAIR_ENV = THREADS=$(THREADS) PAIR_DIR=$(PAIR_DIR) PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(PAIR_SDC) \
  PAIR_VIEW_DB=$(PAIR_VIEW_DB) PAIR_CORE_SIZE='$(PAIR_CORE_SIZE)' KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) \
  KIT_MACRO_LEFS='$(KIT_MACRO_LEFS)' KIT_LIBS_SLOW='$(KIT_LIBS_SLOW)' KIT_LIBS_FAST='$(KIT_LIBS_FAST)' \
  KIT_LIBS_TYP='$(KIT_LIBS_TYP)' KIT_RC_TCL=$(KIT_RC_TCL) KIT_RCX_RULES=$(KIT_RCX_RULES) \
  KIT_DONT_USE='$(KIT_DONT_USE)'

PAIR_COMMON := $(wildcard flow/common/*.tcl)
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

.PHONY: floorplan-pair place-pair views-pair pair-stamps
pair-stamps:

$(PAIR_DIR)/stamps/floorplan: pair-stamps $(PAIR_NETLIST)
	$(call pair_stamp,$(PAIR_NETLIST) flow/pair/floorplan.tcl $(PAIR_COMMON) $(PAIR_LEFS))

$(PAIR_DIR)/stamps/place: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/1_floorplan.odb flow/pair/place.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_LIBS))

$(PAIR_DIR)/stamps/image: pair-stamps
	$(call pair_stamp,$(PAIR_DIR)/2_place.def flow/pair/image.tcl $(PAIR_LEFS))

$(PAIR_DIR)/stamps/views: pair-stamps
	$(call pair_stamp,$(PAIR_VIEW_DB) flow/pair/views.tcl flow/pair/abstract.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_LIBS))

# FLOORPLAN
floorplan-pair: $(PAIR_DIR)/1_floorplan.odb ## outline, macros, pins, scan flops and power grid of ec_pair

$(PAIR_DIR)/1_floorplan.odb: $(PAIR_DIR)/stamps/floorplan
	$(call pair_run,1_floorplan,flow/pair/floorplan.tcl)

# PLACEMENT
place-pair: $(PAIR_DIR)/2_place.odb $(PAIR_DIR)/reports/place.png ## place ec_pair and stitch its scan chains

$(PAIR_DIR)/stamps/place: $(PAIR_DIR)/1_floorplan.odb

$(PAIR_DIR)/2_place.odb: $(PAIR_DIR)/stamps/place
	$(call pair_run,2_place,flow/pair/place.tcl)

$(PAIR_DIR)/2_place.def: $(PAIR_DIR)/2_place.odb

$(PAIR_DIR)/stamps/image: $(PAIR_DIR)/2_place.def

# The router draws no pictures, so OpenROAD draws the placed DEF.
$(PAIR_DIR)/reports/place.png: $(PAIR_DIR)/stamps/image
	@mkdir -p $(@D)
	@echo "flow/pair/image.tcl -> $@"
	@$(PAIR_ENV) PAIR_IMAGE_DEF=$(PAIR_DIR)/2_place.def PAIR_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/pair/image.tcl > $(PAIR_DIR)/logs/2_place_image.log 2>&1 \
	  || { tail -20 $(PAIR_DIR)/logs/2_place_image.log; exit 1; }

# VIEWS
PAIR_VIEWS := $(PAIR_DIR)/views/ec_pair.lef $(foreach corner,$(PAIR_CORNERS),$(PAIR_DIR)/views/ec_pair_$(corner).lib)

views-pair: $(PAIR_VIEWS) ## abstract LEF and one Liberty view per corner of ec_pair

$(PAIR_DIR)/stamps/views: $(PAIR_VIEW_DB)

$(PAIR_DIR)/views/ec_pair.lef: $(PAIR_DIR)/stamps/views
	$(call pair_run,3_abstract,flow/pair/abstract.tcl)

# One session a corner: with several corners loaded, every view would get the
# slow corner's clock-to-output.
$(PAIR_DIR)/views/ec_pair_%.lib: $(PAIR_DIR)/stamps/views
	$(call pair_run,3_view_$*,flow/pair/views.tcl,PAIR_CORNER=$*)
