# Macro clock edges against accesses in every SRAM wrapper, counted under the
# top bench. Included by the Makefile after eco/gating/gating.mk.
GATE_COUNT_FILES := tests/unit/gating/files.f
GATE_COUNT_OUT := $(GATED_BUILD)/gating
GATE_COUNT_RUNS := $(GATED_BUILD)/gating_runs
GATE_COUNT_BAD := $(GATED_BUILD)/gating_bad
GATE_COUNT_TESTS := workload registers

.PHONY: gated-gate-count compact-access-count gated-gate-count-bad gated-gate-count-two-state

# Files list of a design file's RTL and bench with the counters: design file, list
gate_count_files = $(PYTHON) -c "import json; d = json.load(open('$(1)')); \
  print('\n'.join(d['files'] + ['-f tb/kit_cells.f'] + d['bench']['files'] + ['-f $(GATE_COUNT_FILES)']))" > $(2)

# One bench test: files list, test, log, defines
gate_count_run = $(call sim_run,$(1),pnc_tb,1,$(4) +test=$(2) +period_ns=0.909) > $(3) 2>&1

# Table lines of a log, or a failure when the bench or the count did not finish:
# log, last line of the count, table
gate_count_table = grep -qx 'BENCH PASS' $(1) && grep -q '^gate count: $(2)' $(1) \
  && sed -n 's/^gate count: //p' $(1) >> $(3)

# Release 2.1: every macro clock edge must be an access
gated-gate-count: $(GATED_SRC)/applied
	mkdir -p $(GATE_COUNT_RUNS) $(GATE_COUNT_OUT)
	$(call gate_count_files,$(GATED_SRC)/design.json,$(GATE_COUNT_RUNS)/files.f)
	: > $(GATE_COUNT_OUT)/gate_count.txt
	status=0; \
	for test in $(GATE_COUNT_TESTS); do \
	  log=$(GATE_COUNT_RUNS)/$$test.log; \
	  start=$$(date +%s); \
	  $(call gate_count_run,$(GATE_COUNT_RUNS)/files.f,$$test,$$log,); \
	  echo "$$test: $$(( $$(date +%s) - start )) s"; \
	  if $(call gate_count_table,$$log,PASS,$(GATE_COUNT_OUT)/gate_count.txt); then echo >> $(GATE_COUNT_OUT)/gate_count.txt; \
	  else echo "FAIL $$test"; grep '^gate count: FAIL' $$log || tail -n 5 $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS: macro clock edges equal accesses in $(GATE_COUNT_TESTS)" >> $(GATE_COUNT_OUT)/gate_count.txt; fi; \
	cat $(GATE_COUNT_OUT)/gate_count.txt; \
	exit $$status

# Release 2.0 clocks every macro in every cycle, so its edges are only reported
compact-access-count: $(METAL_SRC)/applied
	mkdir -p $(GATE_COUNT_RUNS) $(GATE_COUNT_OUT)
	$(call gate_count_files,$(METAL_SRC)/design.json,$(GATE_COUNT_RUNS)/files_2_0.f)
	: > $(GATE_COUNT_OUT)/access_count_2_0.txt
	$(call gate_count_run,$(GATE_COUNT_RUNS)/files_2_0.f,workload,$(GATE_COUNT_RUNS)/workload_2_0.log,-D GATE_COUNT_UNGATED)
	$(call gate_count_table,$(GATE_COUNT_RUNS)/workload_2_0.log,REPORT,$(GATE_COUNT_OUT)/access_count_2_0.txt) \
	  || { tail -n 5 $(GATE_COUNT_RUNS)/workload_2_0.log; exit 1; }
	cat $(GATE_COUNT_OUT)/access_count_2_0.txt

# A copy of release 2.1 whose bank b1 has its gate tied open, as sign-off's
# surviving mutant of the gated copy has it. The bench still passes, and the
# count must fail on that bank alone.
gated-gate-count-bad: $(GATED_SRC)/applied
	rm -rf $(GATE_COUNT_BAD)
	mkdir -p $(GATE_COUNT_BAD)
	cp -r $(GATED_SRC)/rtl $(GATE_COUNT_BAD)/
	sed -e 's/^module pnc_sram_256x64 (/module pnc_sram_256x64_open (/' -e "s/(enable | reset)/(1'b1)/" \
	  $(GATED_SRC)/rtl/pnc_sram_256x64.sv > $(GATE_COUNT_BAD)/rtl/pnc_sram_256x64_open.sv
	sed -i 's/^  pnc_sram_256x64 u_bank_b1 (/  pnc_sram_256x64_open u_bank_b1 (/' $(GATE_COUNT_BAD)/rtl/pnc_fft.sv
	grep -q "module pnc_sram_256x64_open" $(GATE_COUNT_BAD)/rtl/pnc_sram_256x64_open.sv
	grep -q "(1'b1)" $(GATE_COUNT_BAD)/rtl/pnc_sram_256x64_open.sv
	[ $$(grep -c "pnc_sram_256x64_open u_" $(GATE_COUNT_BAD)/rtl/pnc_fft.sv) -eq 1 ]
	sed -e 's|"$(GATED_SRC)/rtl/|"$(GATE_COUNT_BAD)/rtl/|' $(GATED_SRC)/design.json > $(GATE_COUNT_BAD)/design.json
	$(call gate_count_files,$(GATE_COUNT_BAD)/design.json,$(GATE_COUNT_BAD)/files.f)
	echo $(GATE_COUNT_BAD)/rtl/pnc_sram_256x64_open.sv >> $(GATE_COUNT_BAD)/files.f
	$(call gate_count_run,$(GATE_COUNT_BAD)/files.f,workload,$(GATE_COUNT_BAD)/workload.log,-D GATE_COUNT_OPEN_BANK) || true
	grep -qx 'BENCH PASS' $(GATE_COUNT_BAD)/workload.log
	grep '^gate count: FAIL dut\.' $(GATE_COUNT_BAD)/workload.log
	[ "$$(grep -c '^gate count: FAIL dut\.' $(GATE_COUNT_BAD)/workload.log)" -eq 1 ]
	grep -q '^gate count: FAIL dut\.u_fft\.u_bank_b1: ' $(GATE_COUNT_BAD)/workload.log
	grep -q '^gate count: FAIL, 1 of 14 macros' $(GATE_COUNT_BAD)/workload.log
	echo "pass: the count fails on the copy with bank b1's gate open, naming that bank alone"

# The same count on release 2.1 in the two-state simulator, workload only
VERILATOR ?= verilator

gated-gate-count-two-state: $(GATED_SRC)/applied
	mkdir -p $(GATE_COUNT_RUNS)/verilator
	$(call gate_count_files,$(GATED_SRC)/design.json,$(GATE_COUNT_RUNS)/files.f)
	$(VERILATOR) --binary --timing -j $(THREADS) -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  -f $(GATE_COUNT_RUNS)/files.f --top-module pnc_tb -Mdir $(GATE_COUNT_RUNS)/verilator -o pnc_tb \
	  > $(GATE_COUNT_RUNS)/verilator_build.log 2>&1 || { tail -n 20 $(GATE_COUNT_RUNS)/verilator_build.log; exit 1; }
	$(GATE_COUNT_RUNS)/verilator/pnc_tb +test=workload +period_ns=0.909 > $(GATE_COUNT_RUNS)/verilator_workload.log 2>&1 || true
	: > $(GATE_COUNT_OUT)/gate_count_two_state.txt
	$(call gate_count_table,$(GATE_COUNT_RUNS)/verilator_workload.log,PASS,$(GATE_COUNT_OUT)/gate_count_two_state.txt) \
	  || { grep '^gate count: FAIL' $(GATE_COUNT_RUNS)/verilator_workload.log || tail -n 5 $(GATE_COUNT_RUNS)/verilator_workload.log; exit 1; }
	cat $(GATE_COUNT_OUT)/gate_count_two_state.txt
