# Unit bench of the FFT cluster; include from the top Makefile
FFT_BUILD := build/fft
FFT_FILES := tests/unit/fft/files.f
FFT_RTL ?= rtl
FFT_CASES := random saturate twiddles
FFT_RUNS := random: \
  random:+stall=50+gap=30 \
  saturate:+busy_accesses+stall=20 \
  twiddles:+mid_reset+busy_accesses+stall=10 \
  twiddles:+stall=90+gap=60
FFT_SEEDS := 1 2
VERILATOR ?= verilator
THREADS ?= 4

.PHONY: unit-fft unit-fft-vectors unit-fft-files unit-fft-verilator unit-fft-sim

unit-fft: unit-fft-verilator unit-fft-sim

unit-fft-vectors:
	python3 tests/unit/fft/fft_vectors.py --out $(FFT_BUILD)/vectors $(FFT_CASES)

# FFT_RTL may name a copy of the RTL folder, for a run against a changed design
unit-fft-files:
	mkdir -p $(FFT_BUILD)
	sed 's|^rtl/|$(FFT_RTL)/|' $(FFT_FILES) > $(FFT_BUILD)/files.f

# Two-state runs from a random start state, at both parallelisms
unit-fft-verilator: unit-fft-vectors unit-fft-files
	for par in 4 8; do \
	  $(VERILATOR) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	    --x-assign unique --x-initial unique -GFFT_PAR=$$par -f $(FFT_BUILD)/files.f --top-module pnc_fft_tb \
	    -Mdir $(FFT_BUILD)/obj_p$$par -o sim > $(FFT_BUILD)/build_p$$par.log 2>&1 || exit 1; \
	  for run in $(FFT_RUNS); do \
	    case=$${run%%:*}; options=$$(echo $${run#*:} | tr + ' ' | sed 's/ / +/g'); \
	    for seed in $(FFT_SEEDS); do \
	      log=$(FFT_BUILD)/run_p$${par}_$${case}_$$(echo $$options | tr -d ' +=')_$$seed.log; \
	      timeout 300 $(FFT_BUILD)/obj_p$$par/sim +vectors=$(FFT_BUILD)/vectors/$$case $$options \
	        +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	      grep -qx 'BENCH PASS' $$log \
	        || { echo "FAIL FFT_PAR=$$par $$case$$options seed $$seed"; tail -n 20 $$log; exit 1; }; \
	      echo "pass FFT_PAR=$$par $$case$$options seed $$seed"; \
	    done; \
	  done; \
	done

# Four-state runs
unit-fft-sim: unit-fft-vectors unit-fft-files
	for par in 4 8; do \
	  log=$(FFT_BUILD)/sim_p$$par.log; \
	  $(call sim_run,$(FFT_BUILD)/files.f,pnc_fft_tb,1,$(call sim_param,FFT_PAR,$$par) +vectors=$(FFT_BUILD)/vectors/saturate \
	    +mid_reset +busy_accesses +stall=30 +gap=10) > $$log 2>&1; \
	  grep -qx 'BENCH PASS' $$log || { tail -n 20 $$log; exit 1; }; \
	  echo "pass four-state FFT_PAR=$$par"; \
	done
