# Release 1.4: the idle interrupt, whose patches in eco/idle/ go on a copy of the
# release 1.1 sources after release 1.2's. Included by the Makefile after
# eco/eco.mk.

METAL_BUILD ?= build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_RTL_PATCH := eco/idle/rtl.patch
METAL_BENCH_PATCHES := eco/idle/bench.patch eco/idle/unit_control.patch
METAL_CONFIG := signoff/labasa_pnc_metal.toml

.PHONY: metal-sources metal-synth metal-unit-control metal-sim-bench metal-bench

# As for release 1.2, every patch applies to a fresh copy, and the RTL copy is
# kept apart from the benches
$(METAL_SRC)/rtl.applied: $(ECO_RTL_PATCH) $(METAL_RTL_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(METAL_SRC)/rtl
	mkdir -p $(METAL_SRC)
	cp -r rtl $(METAL_SRC)/
	patch -p1 -s -d $(METAL_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(METAL_SRC) < $(METAL_RTL_PATCH)
	touch $@

$(METAL_SRC)/applied: eco/idle/idle.mk $(METAL_SRC)/rtl.applied $(ECO_BENCH_PATCHES) $(METAL_BENCH_PATCHES) \
  $(wildcard tb/*.sv tb/*.f tests/unit/control/*) design.json
	rm -rf $(METAL_SRC)/tb $(METAL_SRC)/tests
	mkdir -p $(METAL_SRC)/tests/unit
	cp -r tb $(METAL_SRC)/
	cp -r tests/unit/control $(METAL_SRC)/tests/unit/
	for patch in $(ECO_BENCH_PATCHES) $(METAL_BENCH_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(METAL_SRC)/rtl/|' -e 's|"tb/pnc_tb.sv"|"$(METAL_SRC)/tb/pnc_tb.sv"|' design.json > $(METAL_SRC)/design.json
	for list in files top_files; do \
	  sed -e 's|^rtl/|$(METAL_SRC)/rtl/|' -e 's|^-y rtl$$|-y $(METAL_SRC)/rtl|' -e 's|^tests/|$(METAL_SRC)/tests/|' \
	    tests/unit/control/$$list.f > $(METAL_SRC)/tests/unit/control/$$list.f; \
	done
	touch $@

metal-sources: $(METAL_SRC)/applied

# Synthesis of the patched RTL, which the metal change maps onto spare cells
$(METAL_BUILD)/synth.done: $(METAL_SRC)/rtl.applied tools/synth.tcl constraints/func.sdc constraints/common.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(METAL_BUILD)/synth SYNTH_RTL_DIR=$(METAL_SRC)/rtl
	touch $@

metal-synth: $(METAL_BUILD)/synth.done

# The patched control unit bench, in both simulators
metal-unit-control: $(METAL_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) unit-control CONTROL_BUILD=$(METAL_BUILD)/control \
	  CONTROL_FILES=$(METAL_SRC)/tests/unit/control/files.f CONTROL_TOP_FILES=$(METAL_SRC)/tests/unit/control/top_files.f

# The patched top bench in the four-state simulator
metal-sim-bench: $(METAL_SRC)/applied
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-bench BENCH_DIR=$(METAL_BUILD)/bench_sim BENCH_DESIGN=$(METAL_SRC)/design.json

# The function group of release 1.4's sign-off on the patched copy
metal-bench: $(METAL_SRC)/applied
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/metal_bench
