#!/usr/bin/env bash
# ============================================================================
# run.sh : bank testbench of reads after idle stretches
# ============================================================================
# RTL=DIR runs the testbench against the rtl/ folder of another tree.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL:-$root}
build=${BUILD:-$root/build/bank_idle}
threads=${THREADS:-4}
runs=("+seed=1" "+seed=2 +idle=300")
cd "$root"

# Sources
command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('designs/zrop_bank.json'))['files']))")
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl_root/$file")
done
for file in "${sources[@]}" tests/bank_idle/zrop_bank_idle_tb.sv; do
  [[ -f $file ]] || { echo "run.sh: missing $file"; exit 1; }
done

# Models of the kit cells and SRAMs that the RTL instantiates
mkdir -p "$build"
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)

# Build, with the options of the sign-off bench check
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j "$threads" --top-module zrop_bank_idle_tb --Mdir "$build/obj" -o bench \
  "${models[@]}" "${sources[@]}" tests/bank_idle/zrop_bank_idle_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  exit 1
}

# Runs
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/bench" +verilator+seed+1 $args +period_ns=0.909 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$name: BENCH PASS"
  else
    echo "$name: FAIL"
    grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -n 10
    status=1
  fi
done
exit $status
