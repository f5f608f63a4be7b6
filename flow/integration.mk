# INTEGRATION NOTES

INTEGRATION_BUILD ?= $(or $(BUILD),build)
INTEGRATION_DIR = $(INTEGRATION_BUILD)/integration
INTEGRATION_TOP_DEF = $(INTEGRATION_BUILD)/greengage_ec/final.def
INTEGRATION_PAIR_DEF = $(INTEGRATION_BUILD)/ec_pair/final.def
INTEGRATION_PAIR_LEF = $(INTEGRATION_BUILD)/ec_pair/views/ec_pair.lef
PIN_TABLE = python3 scripts/pin_table.py

# PIN TABLE
# Reads the layouts as they are built and rebuilds nothing. The table is
# written under the build folder and then copied into the notes. An empty
# PIN_TABLE_DOC leaves the committed table alone.
PIN_TABLE_DOC ?= doc/integration_pins.rst

.PHONY: pin-table pin-table-bad
pin-table: ## pins of both levels by edge, layer and position, from the routed DEFs, into doc/integration_pins.rst
	@mkdir -p $(INTEGRATION_DIR)
	$(PIN_TABLE) $(INTEGRATION_TOP_DEF) $(INTEGRATION_PAIR_DEF) --lef $(INTEGRATION_PAIR_LEF) \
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
