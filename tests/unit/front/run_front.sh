#!/bin/sh
# Front cluster unit bench: writes the cases, builds at FFT_PAR 4 and 8 and runs every case
# Usage: run_front.sh [RTL_DIR [OUT_DIR]], by default rtl/ into build/front
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=$(cd "${1:-$root/rtl}" && pwd)
out=${2:-$root/build/front}
mkdir -p "$out"
out=$(cd "$out" && pwd)
verilator=${VERILATOR:-verilator}
jobs=${JOBS:-4}
cases="stream pairing errors resets fullscale"
rtl=""
for name in front sample_fifo sample_store est_queue complex_multiply trajectory interp derotator sync clock_gate \
            sram_256x256; do
  rtl="$rtl $source_dir/pnc_$name.sv"
done
models="tb/models/fakeram7_256x256.v tb/models/asap7_lvt_cells.v
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
cd "$root"
status=0
for par in 4 8; do
  python3 tests/unit/front/front_cases.py --out "$out/cases_p$par" --fft-par $par ${MODEL:+--model} $cases
  $verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -GFFT_PAR=$par --top-module pnc_front_tb --Mdir "$out/obj_p$par" -o sim \
    tests/unit/front/pnc_front_tb.sv $rtl $models > "$out/build_p$par.log" 2>&1
  for name in $cases; do
    for seed in 1 2; do
      log=$out/run_p${par}_${name}_$seed.log
      timeout 600 "$out/obj_p$par/sim" +case="$out/cases_p$par/$name" +verilator+seed+$seed \
        +verilator+rand+reset+2 > "$log" 2>&1 || true
      if tail -n 20 "$log" | grep -q "^BENCH PASS"; then
        result=pass
      else
        result=FAIL
        status=1
      fi
      figures=$(grep '^FIGURE' "$log" | awk '{printf "%s=%s ", $2, $3}')
      echo "FFT_PAR=$par $name seed $seed: $result $figures"
    done
  done
  $verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -GFFT_PAR=$par --top-module pnc_sample_store_tb --Mdir "$out/obj_store_p$par" -o sim \
    tests/unit/front/pnc_sample_store_tb.sv $source_dir/pnc_sample_store.sv $source_dir/pnc_sram_256x256.sv \
    $source_dir/pnc_axil_regs.sv $source_dir/pnc_clock_gate.sv $models > "$out/build_store_p$par.log" 2>&1
  log=$out/run_p${par}_store.log
  timeout 600 "$out/obj_store_p$par/sim" > "$log" 2>&1 || true
  if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  echo "FFT_PAR=$par store sweeps: $result, $(grep '^overflow and pairing discard' "$log")"
done
$verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module pnc_sample_fifo_tb --Mdir "$out/obj_fifo" -o sim \
  tests/unit/front/pnc_sample_fifo_tb.sv $source_dir/pnc_sample_fifo.sv $source_dir/pnc_sync.sv > "$out/build_fifo.log" 2>&1
for clk_ns in 0.909 5.0; do
  for seed in 1 2; do
    log=$out/run_fifo_${clk_ns}_$seed.log
    timeout 600 "$out/obj_fifo/sim" +clk_ns=$clk_ns +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1 || true
    if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
      result=pass
    else
      result=FAIL
      status=1
    fi
    echo "FIFO clk $clk_ns ns seed $seed: $result $(grep '^accepted' "$log")"
  done
done
exit $status
