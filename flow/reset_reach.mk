# RESET REACH
# Every raw reset port is followed forward through the RTL of each level, read
# to single-bit gates (Yosys: read_slang, proc, flatten, techmap), with the
# partitions at the top and the memories and kit cells as black boxes. The check
# fails on any register data or enable pin, black box input or output port that
# a reset reaches through logic without an entry in tests/reset_reach/allowed.toml
# (scripts/reset_reach.py gives the rules). Functional mode: scan_mode and
# scan_en are held low.

REACH_BUILD ?= $(or $(BUILD),build)
REACH_DIR = $(REACH_BUILD)/reset_reach
REACH_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
REACH_SRAM ?= $(SRAMS)
REACH_ALLOWED = tests/reset_reach/allowed.toml
REACH_FAULT = tests/faults/async_decoder_view.patch
YOSYS ?= yosys

REACH_LIBS = $(REACH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(REACH_SRAM),$(REACH_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
REACH_FILES = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])'
REACH_TOP_FILES := $(shell $(REACH_FILES) designs/greengage_ec.json)
REACH_PAIR_FILES := $(shell $(REACH_FILES) designs/ec_pair.json)

REACH_TOP_ARGS = --top greengage_ec --reset rst_sym_n --reset rst_mgmt_n --reset rst_pair_n \
  --constant scan_mode=0 --constant scan_en=0 --allowed $(REACH_ALLOWED)
REACH_PAIR_ARGS = --top ec_pair --reset rst_n \
  --constant scan_mode=0 --constant scan_en=0 --allowed $(REACH_ALLOWED)

# $(call reach_json,OUT,TOP,FILES,EXTRA READ OPTIONS,SOURCE DIR)
define reach_json
	@mkdir -p $(dir $(1))
	{ $(foreach lib,$(REACH_LIBS),echo 'read_liberty -lib $(lib)';) \
	  echo 'read_slang $(4) --top $(2) $(addprefix $(5)/,$(3))'; \
	  echo 'hierarchy -top $(2)'; echo 'proc'; echo 'flatten'; echo 'techmap'; echo 'opt_clean'; \
	  echo 'write_json $(1)'; } > $(1:.json=.ys)
	TMPDIR=/tmp $(YOSYS) -q -l $(1:.json=.log) -s $(1:.json=.ys) > /dev/null

endef

.PHONY: reset-reach reset-reach-bad
reset-reach: ## where a raw reset reaches logic rather than reset pins, at both levels, against the allowed list
	$(call reach_json,$(REACH_DIR)/ec_pair.json,ec_pair,$(REACH_PAIR_FILES),,.)
	$(call reach_json,$(REACH_DIR)/greengage_ec.json,greengage_ec,$(REACH_TOP_FILES),--blackboxed-module ec_pair,.)
	python3 scripts/reset_reach.py $(REACH_DIR)/ec_pair.json $(REACH_PAIR_ARGS) --report $(REACH_DIR)/ec_pair.rpt
	python3 scripts/reset_reach.py $(REACH_DIR)/greengage_ec.json $(REACH_TOP_ARGS) --report $(REACH_DIR)/greengage_ec.rpt

# Each bad case must fail as stated: the decoder's view of rst_sym_n without its
# retiming flop (the RTL with tests/faults/async_decoder_view.patch), an allowed
# entry that matches nothing, and a JSON that can't be read.
REACH_BAD = $(REACH_DIR)/bad

reset-reach-bad: reset-reach ## the reset reach check must reject the decoder's unretimed view, a stale entry and an unreadable input
	@rm -rf $(REACH_BAD) && mkdir -p $(REACH_BAD)/src
	cp -r rtl $(REACH_BAD)/src/ && patch -s -d $(REACH_BAD)/src -p1 < $(REACH_FAULT)
	$(call reach_json,$(REACH_BAD)/unretimed.json,greengage_ec,$(REACH_TOP_FILES),--blackboxed-module ec_pair,$(REACH_BAD)/src)
	python3 scripts/reset_reach.py $(REACH_BAD)/unretimed.json $(REACH_TOP_ARGS) --report $(REACH_BAD)/unretimed.rpt \
	  > $(REACH_BAD)/unretimed.out; code=$$?; cat $(REACH_BAD)/unretimed.out | head -5; \
	  test $$code = 1 && grep -q '^finding  u_cfg_packet\.state\[[01]\] D  <- rst_mgmt_n,rst_sym_n: .*u_rst_sym_mgmt\.sync_n' $(REACH_BAD)/unretimed.rpt \
	    && grep -q '^finding  port cfg_in_ready  <- rst_mgmt_n,rst_sym_n' $(REACH_BAD)/unretimed.rpt \
	    || { echo "bad case unretimed view: not rejected as expected (exit $$code)"; exit 1; }
	{ cat $(REACH_ALLOWED); printf '\n[[allowed]]\nlevel = "greengage_ec"\nwhere = "u_cfg_packet.*"\nresets = ["rst_sym_n"]\nreason = "bad case"\n'; } > $(REACH_BAD)/stale.toml
	python3 scripts/reset_reach.py $(REACH_DIR)/greengage_ec.json $(subst $(REACH_ALLOWED),$(REACH_BAD)/stale.toml,$(REACH_TOP_ARGS)) \
	  --report $(REACH_BAD)/stale.rpt > $(REACH_BAD)/stale.out; code=$$?; cat $(REACH_BAD)/stale.out; \
	  test $$code = 1 && grep -q '^STALE allowed entry u_cfg_packet' $(REACH_BAD)/stale.rpt \
	    || { echo "bad case stale entry: not rejected as expected (exit $$code)"; exit 1; }
	head -c 100000 $(REACH_DIR)/greengage_ec.json > $(REACH_BAD)/cut.json
	python3 scripts/reset_reach.py $(REACH_BAD)/cut.json $(REACH_TOP_ARGS) --report $(REACH_BAD)/cut.rpt \
	  > $(REACH_BAD)/cut.out; code=$$?; cat $(REACH_BAD)/cut.out; \
	  test $$code = 2 || { echo "bad case cut input: not rejected as expected (exit $$code)"; exit 1; }
	@echo "reset reach bad cases: all three rejected"
