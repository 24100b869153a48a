#!/usr/bin/env bash
# ============================================================================
# run.sh : bank testbench of reads after idle stretches
# ============================================================================
# RTL=DIR runs the testbench against the rtl/ folder of another tree.
# BUILD=DIR puts the file list and the logs there.
# SIM_RTL holds the simulator command with {files} and {top}, as make sets it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL:-$root}
build=${BUILD:-$root/build/bank_idle}
command=${SIM_RTL:-}
runs=("+seed=1" "+seed=2 +idle=300")
cd "$root"

# Sources
[[ -n $command ]] || { echo "run.sh: no simulator command in SIM_RTL"; exit 1; }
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

# File list, with the time scale of the sign-off bench check
printf '%s\n' "--timescale 1ns/1ps" "${models[@]/#/$root/}" "${sources[@]}" "$root/tests/bank_idle/zrop_bank_idle_tb.sv" \
  > "$build/files.f"
command=${command//\{files\}/$build/files.f}
command=${command//\{top\}/zrop_bank_idle_tb}
read -ra words <<< "$command"

# Runs
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  code=0
  # shellcheck disable=SC2086
  timeout 120 "${words[@]}" $args +period_ns=0.909 > "$log" 2>&1 || code=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  if [[ $code -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "$name: BENCH PASS"
  else
    echo "$name: FAIL, exit $code"
    if grep -q '^BENCH FAIL' "$log"; then
      grep '^BENCH FAIL' "$log" | head -n 10
    else
      tail -n 10 "$log"
    fi
    status=1
  fi
done
exit $status
