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
include flow/spares.mk
include checks/metal_checks.mk
include checks/checks.mk
include checks/hold_correlation.mk
include checks/mutants.mk
include flow/pins.mk
include signoff/signoff.mk
include flow/metal.mk
include tests/unit/control/control.mk
include tests/unit/fft/fft.mk

.PHONY: ci signoff release-1.1 release-1.2 release-1.3 release-1.4 signoff-release-1.1 signoff-release-1.2 \
  signoff-release-1.3 signoff-release-1.4 cases check-cases check-model unit unit-front bench early clean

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

unit: unit-control unit-fft unit-front unit-store-reset unit-twiddle

# Top-level bench, coverage and mutants through sign-off's function group
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(PNR_RESULTS)/placed.def
	$(SIGNOFF) run $(CONFIG) --early $(PNR_RESULTS)/placed.def -j $(THREADS) --out build/signoff/early

# What every landing must pass; the patches of releases 1.2 and 1.4 are applied first.
# The function group runs on release 1.1 and on release 1.4's patched copy, which
# holds release 1.2's patch too; release 1.2's own runs in its sign-off.
ci: eco-sources metal-sources check-model unit-fft unit-store-reset unit-twiddle test-seven-layer bench metal-bench \
  sim-bench eco-sim-bench metal-sim-bench eco-unit-control metal-unit-control spares-design metal-design place check-floorplan \
  equiv-placed early

# Every release from a clean checkout to GDS, the whole sign-off and the project's own checks:
# release 1.1 as built by the flow, release 1.2 as the ECO on its routed database,
# release 1.3 as the spare cells added to release 1.2's routed database, and release 1.4
# as the metal-only fix on release 1.3's. Each release's layout and checks follow the
# last one's, one at a time; each sign-off starts once its own release is built, so the
# sign-offs run side by side, each on SIGNOFF_THREADS threads.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, SIGNOFF_FLAGS=--release runs the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 5
signoff:
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4

release-1.1:
	$(MAKE) -j 1 gds own-checks check-power-sources check-pin-table views check-views check-timing-model

release-1.2: release-1.1
	$(MAKE) -j 1 eco-gds check-eco-frozen eco-checks

release-1.3: release-1.2
	$(MAKE) -j 1 spares-gds spares-wires spares-checks

release-1.4: release-1.3
	$(MAKE) -j 1 metal-synth metal-gds metal-wires metal-checks

signoff-release-1.1: release-1.1
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc

signoff-release-1.2: release-1.2
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_eco

signoff-release-1.3: release-1.3
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_spares

signoff-release-1.4: release-1.4
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/labasa_pnc_metal

clean:
	rm -rf build/*

# The DEF comes with the placed database
$(PNR_RESULTS)/placed.def: $(PNR_RESULTS)/placed.odb ;
