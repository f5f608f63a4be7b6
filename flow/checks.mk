# SCAN SHIFT AND FOUR-STATE CHECKS
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/checks.mk)

CHECKS_BUILD ?= $(or $(BUILD),build)
CHECKS_DIR   ?= $(CHECKS_BUILD)/checks
CHECKS_KIT   ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CHECKS_SRAM  ?= $(SRAMS)
CHECKS_RTL   ?= $(or $(RTL_ALL),rtl/ec_pkg.sv $(filter-out rtl/ec_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Cell functions come from the typical Liberty, and the SRAM's from its
# behavioural model, which FUNCTIONAL selects.
CHECKS_MODELS = \
  --liberty $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(CHECKS_SRAM) $(SRAM_CORES),--sram-model $(CHECKS_KIT)/sg13g2_sram/verilog/$(sram).v)

# NETLISTS
# Before routing, the shift check writes its netlists from the placed DEFs instead.
CHECKS_TOP_DIR ?= $(CHECKS_BUILD)/greengage_ec
CHECKS_PAIR_V = $(CHECKS_BUILD)/ec_pair/final.v
CHECKS_TOP_V  = $(CHECKS_TOP_DIR)/final.v
CHECKS_PLACED = \
  --lef $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --lef $(CHECKS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(CHECKS_SRAM),--lef $(CHECKS_KIT)/sg13g2_sram/lef/$(sram).lef)

SCAN_SHIFT = python3 scripts/scan_shift.py $(CHECKS_MODELS) \
  $(foreach sram,$(CHECKS_SRAM),--macro-liberty $(CHECKS_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) $(CHECKS_PLACED) --sim "$(SIM)"
SCAN_SHIFT_PAIR = $(SCAN_SHIFT) --level ec_pair \
  --netlist $(CHECKS_PAIR_V) --placed-def $(CHECKS_BUILD)/ec_pair/2_place.def
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --level greengage_ec \
  --netlist $(CHECKS_TOP_V) --placed-def $(CHECKS_TOP_DIR)/2_place.def \
  --lef $(CHECKS_BUILD)/ec_pair/views/ec_pair.lef \
  --pair-netlist $(CHECKS_PAIR_V) --pair-placed-def $(CHECKS_BUILD)/ec_pair/2_place.def $(CHECKS_TOP_ARGS)

FOUR_STATE = python3 scripts/four_state.py $(CHECKS_MODELS) --sim "$(SIM)" --rtl $(CHECKS_RTL)

# SCAN SHIFT
.PHONY: scan-shift-pair scan-shift-top scan-shift-bad
scan-shift-pair: ## shift every chain of the routed ec_pair against its traced length
	$(SCAN_SHIFT_PAIR) --work $(CHECKS_DIR)/scan_shift_pair

scan-shift-top: ## shift the eight chains of the routed top, partitions included
	$(SCAN_SHIFT_TOP) --work $(CHECKS_DIR)/scan_shift_top

# The broken copies are written into the work folders, and each check must
# reject its own.
scan-shift-bad: ## the shift check must reject a cut chain and two swapped links
	$(SCAN_SHIFT_PAIR) --work $(CHECKS_DIR)/scan_shift_pair_cut --bad cut --bad-chain 'scan_in[1]' --expect-reject
	$(SCAN_SHIFT_TOP) --work $(CHECKS_DIR)/scan_shift_top_swap --bad swap --bad-chain 'scan_in[4]' --expect-reject

# FOUR STATES
.PHONY: four-state four-state-bad
four-state: ## outputs known after each reset from an unknown start: RTL, synthesized and routed netlists
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state \
	  --netlist synth $(CHECKS_BUILD)/ec_pair/synth.v $(CHECKS_TOP_DIR)/synth.v \
	  --netlist final $(CHECKS_PAIR_V) $(CHECKS_TOP_V)

FOUR_STATE_DROP ?= rtl/ec_clock_ctrl.sv:state

four-state-bad: ## the four-state check must reject the LPI controller without its state reset
	$(FOUR_STATE) --work $(CHECKS_DIR)/four_state_bad --drop-reset $(FOUR_STATE_DROP) --expect-reject
