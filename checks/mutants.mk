# Sign-off's surviving mutants, included by the Makefile after tools/tools.mk
# sim_run and sim_param come from tools/tools.mk, with {files}, {top}, {seed}, {plusargs} and {value}
# left for the script to fill in.
MUTANT_DIR ?= build/mutants
MUTANT_LIST ?= checks/mutants.toml
MUTANT_THREADS ?= 4
# One mutation by name, or empty for all
MUTANT_ONLY ?=
VERILATOR ?= verilator
SBY ?= sby

.PHONY: mutant-proofs unit-store-reset unit-twiddle unit-interp-lead unit-bin-out-reset

# Release 1.4's and release 2.1's patched copies hold the RTL of the later survivors
mutant-proofs: THREADS = $(MUTANT_THREADS)
mutant-proofs: $(METAL_SRC)/rtl.applied $(GATED_SRC)/rtl.applied
	mkdir -p $(MUTANT_DIR)
	$(PYTHON) checks/mutant_checks.py --mutants $(MUTANT_LIST) --out $(MUTANT_DIR) --threads $(MUTANT_THREADS) \
	  --sim '$(call sim_run,{files},{top},{seed},{plusargs})' --sim-param '$(call sim_param,FFT_PAR,{value})' \
	  --verilator $(VERILATOR) --sby $(SBY) $(if $(MUTANT_ONLY),--only $(MUTANT_ONLY))

# The benches on the RTL alone, in the four-state simulator
unit-store-reset: THREADS = $(MUTANT_THREADS)
unit-store-reset:
	mkdir -p $(MUTANT_DIR)/unit
	printf '%s\n' rtl/pnc_sample_store.sv rtl/pnc_sram_256x256.sv tb/models/fakeram7_256x256.v \
	  tests/unit/front/pnc_store_reset_tb.sv > $(MUTANT_DIR)/unit/store_reset.f
	for par in 4 8; do \
	  log=$(MUTANT_DIR)/unit/store_reset_p$$par.log; \
	  $(call sim_run,$(MUTANT_DIR)/unit/store_reset.f,pnc_store_reset_tb,1,$(call sim_param,FFT_PAR,$$par)) \
	    > $$log 2>&1; \
	  grep -qx 'BENCH PASS' $$log || { tail -n 20 $$log; exit 1; }; \
	  echo "pass FFT_PAR=$$par $$(grep '^reset edges' $$log)"; \
	done

unit-twiddle: THREADS = $(MUTANT_THREADS)
unit-twiddle:
	mkdir -p $(MUTANT_DIR)/unit
	printf '%s\n' '-f tb/kit_cells.f' rtl/pnc_clock_gate.sv rtl/pnc_sram_256x64.sv rtl/pnc_twiddle.sv \
	  tests/unit/fft/pnc_twiddle_tb.sv > $(MUTANT_DIR)/unit/twiddle.f
	$(call sim_run,$(MUTANT_DIR)/unit/twiddle.f,pnc_twiddle_tb,1,) > $(MUTANT_DIR)/unit/twiddle.log 2>&1
	grep -qx 'BENCH PASS' $(MUTANT_DIR)/unit/twiddle.log || { tail -n 20 $(MUTANT_DIR)/unit/twiddle.log; exit 1; }
	echo "pass $$(grep '^engine reads' $(MUTANT_DIR)/unit/twiddle.log)"

unit-interp-lead: THREADS = $(MUTANT_THREADS)
unit-interp-lead:
	mkdir -p $(MUTANT_DIR)/unit
	printf '%s\n' rtl/pnc_interp.sv tests/unit/front/pnc_interp_lead_tb.sv > $(MUTANT_DIR)/unit/interp_lead.f
	for par in 4 8; do \
	  log=$(MUTANT_DIR)/unit/interp_lead_p$$par.log; \
	  $(call sim_run,$(MUTANT_DIR)/unit/interp_lead.f,pnc_interp_lead_tb,1,$(call sim_param,FFT_PAR,$$par)) \
	    > $$log 2>&1; \
	  grep -qx 'BENCH PASS' $$log || { tail -n 20 $$log; exit 1; }; \
	  echo "pass FFT_PAR=$$par $$(grep '^phasors checked' $$log)"; \
	done

unit-bin-out-reset: THREADS = $(MUTANT_THREADS)
unit-bin-out-reset:
	mkdir -p $(MUTANT_DIR)/unit
	printf '%s\n' '-f tb/kit_cells.f' rtl/pnc_clock_gate.sv rtl/pnc_bin_out.sv tests/unit/fft/pnc_bin_out_reset_tb.sv \
	  > $(MUTANT_DIR)/unit/bin_out_reset.f
	$(call sim_run,$(MUTANT_DIR)/unit/bin_out_reset.f,pnc_bin_out_reset_tb,1,) > $(MUTANT_DIR)/unit/bin_out_reset.log 2>&1
	grep -qx 'BENCH PASS' $(MUTANT_DIR)/unit/bin_out_reset.log || { tail -n 20 $(MUTANT_DIR)/unit/bin_out_reset.log; exit 1; }
	echo "pass $$(grep '^beats checked' $(MUTANT_DIR)/unit/bin_out_reset.log)"
