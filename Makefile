# labasa_pnc: model, benches, synthesis, layout and checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/labasa_pnc.toml

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/eco.mk
include eco/eco.mk
include eco/idle/idle.mk
include eco/gating/gating.mk
include eco/repair/repair.mk
include tests/unit/front/fifo_reset.mk
include tests/unit/gating/gating.mk
include flow/compact.mk
include flow/gated.mk
include flow/repair.mk
include flow/spares.mk
include checks/metal_checks.mk
include checks/compact_drc.mk
include checks/power_table.mk
include checks/gating.mk
include checks/repair.mk
include checks/macro_hold.mk
include checks/checks.mk
include checks/hold_correlation.mk
include checks/mutants.mk
include flow/pins.mk
include signoff/signoff.mk
include flow/metal.mk
include tests/unit/control/control.mk
include tests/unit/fft/fft.mk

.PHONY: ci ci-function ci-release ci-compact signoff release-inputs release-1.1 release-1.2 release-1.3 release-1.4 \
  release-2.0 release-2.1 release-2.2 compare-release-2.0 compare-release-2.1 compare-release-2.2 power-release-2.1 \
  signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4 signoff-release-2.0 signoff-release-2.1 \
  signoff-release-2.2 ci-repair cases check-cases check-model unit unit-front bench early clean

# Model and vectors
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

check-model: check-cases
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_layout.py

# Unit benches
unit-front:
	JOBS=$(THREADS) tests/unit/front/run_front.sh

unit: unit-control unit-fft unit-front unit-store-reset unit-twiddle unit-interp-lead unit-bin-out-reset unit-fifo-reset unit-front-repair

# Top-level bench, coverage and mutants through sign-off's function group
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(PNR_RESULTS)/placed.def
	$(SIGNOFF) run $(CONFIG) --early $(PNR_RESULTS)/placed.def -j $(THREADS) --out build/signoff/early

# What every landing must pass. The patches of releases 1.2, 1.4, 2.1 and 2.2
# are applied and the patched RTL synthesized first; then four chains run side
# by side: the function group, on release 1.1 and on release 1.4's patched copy
# (which holds release 1.2's patch too, release 1.2's own runs in its sign-off),
# release 1.1's placement, release 2.0's placement, and release 2.2's copy with
# the FIFO reset bench and its placement, each in its own build folders.
CI_THREADS ?= 4
ci:
	$(MAKE) -j 1 eco-sources metal-sources metal-synth gated-sources repair-sources repair-synth seven-layer THREADS=8
	$(MAKE) -j 4 ci-function ci-release ci-compact ci-repair THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)

ci-function:
	$(MAKE) -j 1 check-model unit-fft unit-store-reset unit-twiddle unit-interp-lead unit-bin-out-reset test-seven-layer \
	  bench metal-bench sim-bench \
	  eco-sim-bench metal-sim-bench eco-unit-control metal-unit-control spares-design metal-design compact-design

ci-release:
	$(MAKE) -j 1 place check-floorplan equiv-placed early

ci-compact:
	$(MAKE) -j 1 compact-place compact-check-floorplan compact-equiv-placed compact-early

# The gate count bench runs on release 2.1's copy, whose SRAM wrappers release 2.2 keeps unchanged
ci-repair:
	$(MAKE) -j 1 unit-fifo-reset unit-fifo-reset-bad repair-sim-bench repair-ci-bench gated-gate-count \
	  gated-gate-count-two-state repair-place repair-check-floorplan repair-equiv-placed repair-early

# Every release from a clean checkout to GDS, the whole sign-off and the project's own checks:
# release 1.1 as built by the flow, release 1.2 as the ECO on its routed database,
# release 1.3 as the spare cells added to release 1.2's routed database, release 1.4
# as the metal-only fix on release 1.3's, release 2.0, the derivative laid out anew
# from release 1.4's patched synthesis, release 2.1, the derivative with gated
# macro clocks laid out anew from its own synthesis, and release 2.2, release 2.1
# with the sample FIFO's reset repaired, laid out anew the same way. Releases 1.1
# to 1.4 are built one after another and releases 2.0 to 2.2 beside them; each
# sign-off starts once its own release is built, so the sign-offs run side by
# side, each on SIGNOFF_THREADS threads. Three sign-offs took up to 39 GB of the
# machine's 47 GB, so no more than three run at once: release 1.3's waits for
# release 2.0's to end, release 1.4's for release 1.1's, release 2.1's for
# release 1.2's and release 2.2's for release 1.3's.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_FLAGS=--release runs the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 6
signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4 \
	  signoff-release-2.0 signoff-release-2.1 signoff-release-2.2 compare-release-2.0 compare-release-2.1 \
	  compare-release-2.2 power-release-2.1

# Shared by the chains below, so made once ahead of them
release-inputs:
	$(MAKE) -j 1 seven-layer eco-sources metal-sources metal-synth gated-sources gated-synth repair-sources repair-synth

release-1.1: release-inputs
	$(MAKE) -j 1 gds own-checks check-power-sources check-pin-table views check-views check-timing-model

release-1.2: release-1.1
	$(MAKE) -j 1 eco-gds check-eco-frozen eco-checks

release-1.3: release-1.2
	$(MAKE) -j 1 spares-gds spares-wires spares-checks

release-1.4: release-1.3
	$(MAKE) -j 1 metal-synth metal-gds metal-wires metal-checks

release-2.0: release-inputs
	$(MAKE) -j 1 compact-gds compact-checks

# After release 2.0's layout, so that no more than two layouts run at once
release-2.1: release-inputs release-2.0
	$(MAKE) -j 1 gated-gds gated-checks gated-macro-gates

# Release 2.0's timing models against release 1.4's, once both are built
compare-release-2.0: release-1.4 release-2.0
	$(MAKE) -j 1 compact-compare-models

compare-release-2.1: release-2.0 release-2.1
	$(MAKE) -j 1 gated-compare-models

# After release 2.1's layout, for the same reason
release-2.2: release-inputs release-2.1
	$(MAKE) -j 1 repair-gds repair-checks repair-macro-gates

compare-release-2.2: release-2.1 release-2.2
	$(MAKE) -j 1 repair-compare-models

# Power by class and by macro from the two sign-offs' reports
power-release-2.1: signoff-release-2.0 signoff-release-2.1
	$(MAKE) -j 1 gated-power-table

signoff-release-1.1: release-1.1
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc

signoff-release-1.2: release-1.2
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_eco

signoff-release-1.3: release-1.3 | signoff-release-2.0
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_spares

signoff-release-1.4: release-1.4 | signoff-release-1.1
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_metal

signoff-release-2.0: release-2.0
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_compact

signoff-release-2.1: release-2.1 | signoff-release-1.2
	$(SIGNOFF) run $(GATED_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_compact_gated

signoff-release-2.2: release-2.2 | signoff-release-1.3
	$(SIGNOFF) run $(REPAIR_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_compact_repair

clean:
	rm -rf build/*

# The DEF comes with the placed database
$(PNR_RESULTS)/placed.def: $(PNR_RESULTS)/placed.odb ;
