# TOP LEVEL LAYOUT

TOP_DIR ?= $(or $(BUILD),build)/greengage_ec
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SDC ?= constraints/greengage_ec.func.sdc
TOP_PAIR_LEF ?= $(or $(BUILD),build)/ec_pair/views/ec_pair.lef
TOP_PAIR_LIB ?= $(or $(BUILD),build)/ec_pair/views/ec_pair_slow.lib

TOP_KIT_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
TOP_TECH_LEF ?= $(TOP_KIT_DIR)/lef/sg13g2_tech.lef
TOP_CELL_LEF ?= $(TOP_KIT_DIR)/lef/sg13g2_stdcell.lef
TOP_CELL_LIB ?= $(TOP_KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_RC_TCL ?= $(TOP_KIT_DIR)/setRC.tcl

OPENROAD ?= openroad

TOP_ENV = THREADS=$(THREADS) TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  PAIR_LEF=$(TOP_PAIR_LEF) PAIR_LIB=$(TOP_PAIR_LIB) TECH_LEF=$(TOP_TECH_LEF) CELL_LEF=$(TOP_CELL_LEF) \
  CELL_LIB=$(TOP_CELL_LIB) RC_TCL=$(TOP_RC_TCL)

# STAMPS
# A stamp holds the router's version, the digests of a stage's inputs and its
# environment. It is rewritten only when these change, so a stage reruns on
# new content and never on a newer date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ $(if $(PNR_VERSION),$(PNR_VERSION);) sha256sum $(1); echo '$(TOP_ENV)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# top_run: log name, script
define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "$(2) -> $(TOP_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	  $(TOP_ENV) $(PNR) $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/$(1).log
endef

.PHONY: floorplan-top place-top top-stamps
top-stamps:

$(TOP_DIR)/stamps/floorplan: top-stamps $(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_PAIR_LIB)
	$(call top_stamp,$(TOP_NETLIST) $(TOP_PAIR_LEF) $(TOP_PAIR_LIB) flow/top/floorplan.tcl flow/common/outline.tcl \
	  $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_CELL_LIB))

$(TOP_DIR)/stamps/place: top-stamps $(TOP_DIR)/1_floorplan.odb $(TOP_PAIR_LIB)
	$(call top_stamp,$(TOP_DIR)/1_floorplan.odb $(TOP_PAIR_LEF) $(TOP_PAIR_LIB) flow/top/place.tcl \
	  $(TOP_SDC) $(TOP_CELL_LIB) $(TOP_RC_TCL))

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
