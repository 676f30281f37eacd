# Release 2.1: a clock gate in each SRAM wrapper, on a copy of release 1.4's
# patched RTL. The benches are release 1.4's, unchanged. Included by the
# Makefile after eco/idle/idle.mk.

GATED_BUILD ?= build/gated
GATED_SRC := $(GATED_BUILD)/src
GATED_RTL_PATCH := eco/gating/rtl.patch
GATED_CONFIG := signoff/labasa_pnc_compact_gated.toml

.PHONY: gated-sources gated-synth gated-sim-bench gated-bench gated-ci-bench gated-design

$(GATED_SRC)/rtl.applied: $(GATED_RTL_PATCH) $(METAL_SRC)/rtl.applied
	rm -rf $(GATED_SRC)/rtl
	mkdir -p $(GATED_SRC)
	cp -r $(METAL_SRC)/rtl $(GATED_SRC)/
	patch -p1 -s -d $(GATED_SRC) < $(GATED_RTL_PATCH)
	touch $@

# The design file lists the gated RTL and release 1.4's patched bench
$(GATED_SRC)/applied: eco/gating/gating.mk $(GATED_SRC)/rtl.applied $(METAL_SRC)/applied
	sed -e 's|"$(METAL_SRC)/rtl/|"$(GATED_SRC)/rtl/|' $(METAL_SRC)/design.json > $(GATED_SRC)/design.json
	touch $@

gated-sources: $(GATED_SRC)/applied

$(GATED_BUILD)/synth.done: $(GATED_SRC)/rtl.applied tools/synth.tcl constraints/func.sdc constraints/common.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(GATED_BUILD)/synth SYNTH_RTL_DIR=$(GATED_SRC)/rtl
	touch $@

gated-synth: $(GATED_BUILD)/synth.done

# The top bench in the four-state simulator
gated-sim-bench: $(GATED_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-bench BENCH_DIR=$(GATED_BUILD)/bench_sim BENCH_DESIGN=$(GATED_SRC)/design.json

# The function group of release 2.1's sign-off
gated-bench: $(GATED_SRC)/applied
	$(SIGNOFF) run $(GATED_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/gated_bench

gated-design: $(GATED_SRC)/applied
	$(SIGNOFF) run $(GATED_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/gated_design

# The locked bench alone on the gated copy, for CI
gated-ci-bench: $(GATED_SRC)/applied
	$(SIGNOFF) run $(GATED_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/gated_ci_bench
