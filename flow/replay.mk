# REPLAY OF A COEFFICIENT ACCESS AFTER rst_sym_n ALONE
# SIM comes from tools/tools.mk and CHECKS_MODELS from flow/checks.mk.
SIM ?= $(error SIM is not set, include tools/tools.mk ahead of flow/replay.mk)

REPLAY_BUILD ?= $(or $(BUILD),build)
REPLAY_DIR = $(REPLAY_BUILD)/checks/replay
REPLAY_BENCH = tests/replay/replay_tb.sv
REPLAY = python3 scripts/replay.py $(CHECKS_MODELS) --sim "$(SIM)"

# The top's netlist runs with the partition's RTL. REPLAY_NETLIST names
# another routed top.
REPLAY_NETLIST ?=

.PHONY: replay-rtl replay-top replay-bad
replay-rtl: ## a coefficient access replayed after rst_sym_n, partition released with the top and an edge ahead: RTL
	$(REPLAY) --work $(REPLAY_DIR)/rtl --bench $(REPLAY_BENCH) --rtl $(RTL_ALL)

replay-top: ## the same on the routed top's netlist, partitions as RTL
	$(REPLAY) --work $(REPLAY_DIR)/top --bench $(REPLAY_BENCH) --rtl $(PAIR_RTL) \
	  --netlist $(or $(REPLAY_NETLIST),$(REPLAY_BUILD)/greengage_ec/final.v)

# The first two bad runs expect the other answer; the third runs the early cases
# on the RTL with tests/faults/req_sync_first_stage_free.patch, whose request
# synchronizer keeps a held request through rst_sym_n in its first stage and so
# starts the access an edge early, before pair_alive rises. Each passes only if
# every case in it fails.
REPLAY_META_SRC = $(REPLAY_DIR)/bad_meta_src

replay-bad: ## the replay check must reject OK without the early release, REFUSED with it, and a request synchronizer whose first stage keeps its value through rst_sym_n
	$(REPLAY) --work $(REPLAY_DIR)/bad_ok --bench $(REPLAY_BENCH) --rtl $(RTL_ALL) \
	  --cases normal_write,normal_read --expect OK --expect-reject
	$(REPLAY) --work $(REPLAY_DIR)/bad_refused --bench $(REPLAY_BENCH) --rtl $(RTL_ALL) \
	  --cases early_write,early_read --expect REFUSED --expect-reject
	@rm -rf $(REPLAY_META_SRC) && mkdir -p $(REPLAY_META_SRC)
	cp -r rtl $(REPLAY_META_SRC)/ && patch -s -d $(REPLAY_META_SRC) -p1 < tests/faults/req_sync_first_stage_free.patch
	$(REPLAY) --work $(REPLAY_DIR)/bad_meta --bench $(REPLAY_BENCH) --rtl $(addprefix $(REPLAY_META_SRC)/,$(RTL_ALL)) \
	  --cases early_write,early_read --expect-reject
