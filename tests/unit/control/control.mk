# Unit benches of the control cluster, included by the Makefile after tools/tools.mk.
# sim_run (files, top, seed, plusargs) is the four-state simulator's run command from tools/tools.mk.
CONTROL_BUILD := build/control
CONTROL_FILES := tests/unit/control/files.f
CONTROL_TOP_FILES := tests/unit/control/top_files.f
CONTROL_SEEDS := 1 2 3 4
VERILATOR ?= verilator

.PHONY: unit-control unit-control-sim unit-control-verilator

unit-control: unit-control-sim unit-control-verilator

# Four-state runs
unit-control-sim:
	mkdir -p $(CONTROL_BUILD)
	for seed in $(CONTROL_SEEDS); do \
	  $(call sim_run,$(CONTROL_FILES),pnc_control_tb,$$seed,+seed=$$seed) > $(CONTROL_BUILD)/sim_$$seed.log 2>&1; \
	  grep -qx 'BENCH PASS' $(CONTROL_BUILD)/sim_$$seed.log || { tail -n 20 $(CONTROL_BUILD)/sim_$$seed.log; exit 1; }; \
	done
	$(call sim_run,$(CONTROL_FILES),pnc_control_tb,5,+test_mode +seed=5) > $(CONTROL_BUILD)/sim_test_mode.log 2>&1
	grep -qx 'BENCH PASS' $(CONTROL_BUILD)/sim_test_mode.log
	$(call sim_run,$(CONTROL_TOP_FILES),pnc_top_smoke_tb,1,) > $(CONTROL_BUILD)/sim_top.log 2>&1
	grep -qx 'BENCH PASS' $(CONTROL_BUILD)/sim_top.log

# Two-state runs from a random start state
unit-control-verilator:
	mkdir -p $(CONTROL_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps -f $(CONTROL_FILES) \
	  --top-module pnc_control_tb -Mdir $(CONTROL_BUILD)/verilator -o pnc_control_tb > $(CONTROL_BUILD)/verilator.log 2>&1
	for seed in $(CONTROL_SEEDS); do \
	  $(CONTROL_BUILD)/verilator/pnc_control_tb +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	    > $(CONTROL_BUILD)/verilator_$$seed.log 2>&1; \
	  grep -qx 'BENCH PASS' $(CONTROL_BUILD)/verilator_$$seed.log || { tail -n 20 $(CONTROL_BUILD)/verilator_$$seed.log; exit 1; }; \
	done
