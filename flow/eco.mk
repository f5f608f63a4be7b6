# METAL-ONLY ECO AT THE TOP

# PATCHED COPY
# The release's sources stay as they are. The ECO's changes to the RTL, the
# model, the testbench, the own tests and the documents are patches in eco/,
# applied in name order to a copy under build/eco.
ECO_SRC ?= $(or $(BUILD),build)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = $(RTL_ALL) model/ec_model.sv tb/tb.sv doc/spec.rst doc/interface.rst \
  $(sort $(wildcard tests/replay/*))

$(ECO_SRC)/copy.stamp: FORCE
	$(call write_stamp,true,eco copy,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/copy.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/doc $(ECO_SRC)/tests
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch --no-backup-if-mismatch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied ## copy the sources and apply the ECO's patches in eco/
