#!/usr/bin/env bash
# Decoder testbench runs on the RTL

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
jobs=3
mkdir -p "$build/logs"

# Plusargs of each run, as the sign-off configuration lists them
declare -A runs=(
  [workload]="+test=workload"
  [mixed]="+test=mixed +hclk_ns=25.2 +hclk_phase_ns=3.1"
  [stall]="+test=stall"
  [revert]="+test=revert +hclk_ns=24.8"
  [config]="+test=config"
  [ahb]="+test=ahb +hclk_ns=24.8 +hclk_phase_ns=11.9"
  [core_reset]="+test=core_reset"
  [ahb_reset]="+test=ahb_reset +hclk_ns=25.2"
  [reset_sweep]="+test=reset_sweep +hclk_ns=25.2 +hclk_phase_ns=5.5"
  [drain]="+test=drain"
  [random1]="+test=random +seed=1 +hclk_ns=24.9 +hclk_phase_ns=9.1"
  [random2]="+test=random +seed=2 +hclk_ns=25.1 +hclk_phase_ns=1.7"
)
order=(workload mixed stall revert config ahb core_reset ahb_reset reset_sweep drain random1 random2)

selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  selected=("${order[@]}")
fi
for run in "${selected[@]}"; do
  if [ "$run" != lanes32 ] && [ -z "${runs[$run]:-}" ]; then
    echo "unknown run $run; runs are ${order[*]} lanes32"
    exit 2
  fi
done

rtl="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
models=$(ls tb/models/*.sv)
agents="tb/ldpc_tb_pkg.sv tb/stream_source.sv tb/stream_sink.sv tb/ahb_master.sv"

# Build one top with Verilator
build_top() {
  local top=$1 bench=$2
  echo "building $top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j $jobs \
      --top-module "$top" -Mdir "$build/$top" $models $rtl $agents "$bench" > "$build/$top.log" 2>&1; then
    tail -30 "$build/$top.log"
    echo "build of $top failed"
    exit 1
  fi
}

if printf '%s\n' "${selected[@]}" | grep -qvx lanes32; then
  build_top ldpc_decoder_tb tb/ldpc_decoder_tb.sv
fi
if printf '%s\n' "${selected[@]}" | grep -qx lanes32; then
  build_top lanes32_tb tests/lanes32_tb.sv
fi

# Run one entry and print its verdict, time and figures
run_one() {
  local run=$1 binary plusargs start verdict seconds
  if [ "$run" = lanes32 ]; then
    binary=$build/lanes32_tb/Vlanes32_tb
    plusargs=""
  else
    binary=$build/ldpc_decoder_tb/Vldpc_decoder_tb
    plusargs=${runs[$run]}
  fi
  start=$(date +%s%N)
  "$binary" $plusargs +period_ns=12.5 > "$build/logs/$run.log" 2>&1 || true
  seconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/logs/$run.log" | tail -1 || true)
  printf '%-12s %-22s %5d ms  %s\n' "$run" "${verdict:-no verdict}" "$seconds" \
    "$(grep -h '^FIGURE' "$build/logs/$run.log" | tr '\n' ' ' || true)"
}

echo "running ${#selected[@]} runs, logs in $build/logs"
: > "$build/summary.txt"
for run in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  run_one "$run" | tee -a "$build/summary.txt" &
done
wait

passed=$(grep -c 'BENCH PASS' "$build/summary.txt" || true)
echo "$passed passed, $(( ${#selected[@]} - passed )) failed"
[ "$passed" -eq "${#selected[@]}" ]
