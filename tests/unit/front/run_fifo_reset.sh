#!/bin/sh
# Core reset with fe_clk stopped or slow in the pulse, at FFT_PAR 4 and 8, on one RTL folder
# Usage: run_fifo_reset.sh [--expect-fault] RTL_DIR [OUT_DIR]
# With --expect-fault the run passes only if every fault case fails and every control case passes.
expect_fault=0
if [ "$1" = "--expect-fault" ]; then
  expect_fault=1
  shift
fi
if [ $# -lt 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 [--expect-fault] RTL_DIR [OUT_DIR]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=$(cd "$1" && pwd)
out=${2:-$root/build/fifo_reset/run}
mkdir -p "$out"
out=$(cd "$out" && pwd)
verilator=${VERILATOR:-verilator}
jobs=${JOBS:-4}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# fe_clk makes 0, 1 or 2 edges in the pulse in the fault cases, 3 or runs throughout in the controls
fault_cases="stopped edges0 edges1 edges2"
control_cases="edges3 running"

rtl=""
for name in clock_reset clock_div clock_mux reset_sync front sample_fifo sample_store est_queue complex_multiply \
            trajectory interp derotator sync clock_gate sram_256x256; do
  rtl="$rtl $source_dir/pnc_$name.sv"
done
models="$root/tb/models/fakeram7_256x256.v $root/tb/models/asap7_lvt_cells.v
        $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
        $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $rtl $models; do
  if [ ! -f "$file" ]; then
    echo "missing $file: FAIL"
    exit 1
  fi
done

cd "$root"
echo "RTL $source_dir, output $out"
: > "$out/results.txt"
for par in 4 8; do
  if ! $verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -GFFT_PAR=$par --top-module pnc_fifo_reset_tb --Mdir "$out/obj_p$par" -o sim \
      tests/unit/front/pnc_fifo_reset_tb.sv $rtl $models > "$out/build_p$par.log" 2>&1; then
    rm -f "$out/obj_p$par/sim"
    echo "FFT_PAR=$par build: FAIL, see $out/build_p$par.log"
  fi
  for name in $fault_cases $control_cases; do
    for seed in $seeds; do
      log=$out/run_p${par}_${name}_$seed.log
      timeout 120 "$out/obj_p$par/sim" +case=$name +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
      code=$?
      if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
        result=pass
        detail=$(grep '^FIGURE' "$log" | awk '{printf "%s=%s ", $2, $3}')
      else
        result=FAIL
        detail=$(grep -m 3 ' FAIL \|^BENCH FAIL' "$log" | sed 's/^ *[0-9]* FAIL //' | paste -sd '|' -)
        [ -n "$detail" ] || detail="exit code $code, no BENCH PASS"
      fi
      echo "FFT_PAR=$par $name seed $seed: $result $detail" | tee -a "$out/results.txt"
    done
  done
done

failed=$(grep -c ': FAIL' "$out/results.txt")
total=$(grep -c '' "$out/results.txt")
if [ $expect_fault -eq 0 ]; then
  echo "$failed of $total runs failed"
  [ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
  exit $?
fi

# The fault must show in every fault run, and no control run may fail
status=0
for name in $fault_cases; do
  passed=$(grep -c " $name seed [0-9]*: pass" "$out/results.txt")
  if [ "$passed" -ne 0 ]; then
    echo "fault case $name passed in $passed runs: the bench misses the fault there"
    status=1
  fi
done
for name in $control_cases; do
  missed=$(grep " $name seed [0-9]*: " "$out/results.txt" | grep -vc ': pass')
  if [ "$missed" -ne 0 ]; then
    echo "control case $name failed in $missed runs"
    status=1
  fi
done
for par in 4 8; do
  for name in $fault_cases $control_cases; do
    if ! grep -q "^FFT_PAR=$par $name seed" "$out/results.txt"; then
      echo "FFT_PAR=$par $name did not run"
      status=1
    fi
  done
done
echo "failed as expected: $(grep ': FAIL' "$out/results.txt" | awk '{print $2}' | sort | uniq -c | awk '{printf "%s (%s runs) ", $2, $1}')"
[ $status -eq 0 ] && echo "fault seen in every fault run, controls pass"
exit $status
