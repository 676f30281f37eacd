# Release 2.2: release 2.1 with the sample FIFO's core reset taken into its
# fe_clk side from the rst_n pin, on a copy of release 2.1's gated RTL. The
# benches are release 1.4's, unchanged. Included by the Makefile after
# eco/gating/gating.mk.

REPAIR_BUILD ?= build/repair
REPAIR_SRC := $(REPAIR_BUILD)/src
REPAIR_RTL_PATCH := eco/repair/rtl.patch
REPAIR_CONFIG := signoff/labasa_pnc_compact_repair.toml

.PHONY: repair-sources repair-synth repair-sim-bench repair-bench repair-ci-bench repair-design

$(REPAIR_SRC)/rtl.applied: $(REPAIR_RTL_PATCH) $(GATED_SRC)/rtl.applied
	rm -rf $(REPAIR_SRC)/rtl
	mkdir -p $(REPAIR_SRC)
	cp -r $(GATED_SRC)/rtl $(REPAIR_SRC)/
	patch -p1 -s -d $(REPAIR_SRC) < $(REPAIR_RTL_PATCH)
	touch $@

$(REPAIR_SRC)/applied: eco/repair/repair.mk $(REPAIR_SRC)/rtl.applied $(GATED_SRC)/applied
	sed -e 's|"$(GATED_SRC)/rtl/|"$(REPAIR_SRC)/rtl/|' $(GATED_SRC)/design.json > $(REPAIR_SRC)/design.json
	touch $@

repair-sources: $(REPAIR_SRC)/applied

$(REPAIR_BUILD)/synth.done: $(REPAIR_SRC)/rtl.applied tools/synth.tcl constraints/func.sdc constraints/common.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(REPAIR_BUILD)/synth SYNTH_RTL_DIR=$(REPAIR_SRC)/rtl
	touch $@

repair-synth: $(REPAIR_BUILD)/synth.done

# The top bench in the four-state simulator
repair-sim-bench: $(REPAIR_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-bench BENCH_DIR=$(REPAIR_BUILD)/bench_sim BENCH_DESIGN=$(REPAIR_SRC)/design.json

# The function group of release 2.2's sign-off
repair-bench: $(REPAIR_SRC)/applied
	$(SIGNOFF) run $(REPAIR_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/repair_bench

repair-design: $(REPAIR_SRC)/applied
	$(SIGNOFF) run $(REPAIR_CONFIG) --only lock,design -j $(THREADS) --out build/signoff/repair_design

# The locked bench alone on the repaired copy, for CI
repair-ci-bench: $(REPAIR_SRC)/applied
	$(SIGNOFF) run $(REPAIR_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/repair_ci_bench
