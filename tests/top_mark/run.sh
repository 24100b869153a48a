#!/usr/bin/env bash
# ============================================================================
# run.sh : top-level testbench of the stencil mark and tile ranges
# ============================================================================
# RTL=DIR runs the testbench against the rtl/ folder of another tree.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL:-$root}
build=${BUILD:-$root/build/top_mark}
threads=${THREADS:-4}
runs=("+seed=1" "+seed=2 +idle=600" "+seed=3 +early")
cd "$root"

# Sources
command -v verilator > /dev/null || { echo "run.sh: verilator not found"; exit 1; }
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl_root/$file")
done
bench=(tb/zrop_tb_pkg.sv tb/zrop_tb_apb.sv tb/zrop_tb_fabric.sv tests/top_mark/zrop_mark_tb.sv)
for file in "${sources[@]}" "${bench[@]}"; do
  [[ -f $file ]] || { echo "run.sh: missing $file"; exit 1; }
done

# Models of the kit cells and SRAMs that the RTL instantiates
mkdir -p "$build"
models=(tb/models/*.sv)

# Build, with the options of the sign-off bench check
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j "$threads" --top-module zrop_mark_tb --Mdir "$build/obj" -o bench \
  "${models[@]}" "${sources[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  exit 1
}

# Runs
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/bench" +verilator+seed+1 $args +period_ns=0.909 > "$log" 2>&1 || true
  tenths=$((($(date +%s%N) - start) / 100000000))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [[ $verdict == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$name: BENCH PASS ($((tenths / 10)).$((tenths % 10)) s)"
  else
    echo "$name: FAIL ($((tenths / 10)).$((tenths % 10)) s)"
    grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -n 10
    status=1
  fi
done
exit $status
