# SCAN CLOCKING IN THE LATENCY RUN
# SIM comes from tools/tools.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/scan_clock.mk)

SCAN_CLOCK_BUILD ?= $(or $(BUILD),build)
SCAN_CLOCK_KIT   ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SCAN_CLOCK_SRAM  ?= $(SRAMS)

# Seconds for one latency run, which takes about one on the RTL. A run that
# is stopped fails both targets.
SCAN_CLOCK_TIMEOUT ?= 300

SCAN_CLOCK = python3 scripts/scan_clock.py --design designs/greengage_ec.json --test latency \
  --liberty $(SCAN_CLOCK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SCAN_CLOCK_SRAM) $(SRAM_CORES),--sram-model $(SCAN_CLOCK_KIT)/sg13g2_sram/verilog/$(sram).v) \
  --sim "$(SIM)" --timeout $(SCAN_CLOCK_TIMEOUT)

.PHONY: scan-clock-rtl scan-clock-bad
scan-clock-rtl: ## latency run on the RTL, its scan section capturing on clk_scan
	$(SCAN_CLOCK) --work $(SCAN_CLOCK_BUILD)/checks/scan_clock

# A held clk_sym mux leaves the datapath and the partitions on clk_sym, so
# dec_sample runs ahead of the clk_scan count from the first compared cycle. A held
# clk_mgmt mux leaves the configuration port on the stopped clk_mgmt, so the ID read
# sent in scan mode is never answered.
scan-clock-bad: ## the latency run's scan section must reject either clock mux held at clk_func
	$(SCAN_CLOCK) --work $(SCAN_CLOCK_BUILD)/checks/scan_clock_bad/sym \
	  --hold-mux rtl/greengage_ec.sv:u_clock_mux_sym --expect-reject dec_sample
	$(SCAN_CLOCK) --work $(SCAN_CLOCK_BUILD)/checks/scan_clock_bad/mgmt \
	  --hold-mux rtl/greengage_ec.sv:u_clock_mux_mgmt --expect-reject "the ID read"
