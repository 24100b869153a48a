#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and unit benches of the bank partition
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bank_rtl}
threads=${THREADS:-4}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"
cd "$root"

rtl=(rtl/zrop_pkg.sv rtl/lib/zrop_clock_gate.sv rtl/lib/zrop_sram_256x128.sv rtl/lib/zrop_sram_256x32.sv rtl/bank/*.sv)
models=(tb/models/*.sv)

# Lint
verilator --lint-only -Wall --top-module zrop_bank tests/bank/lint.vlt "${rtl[@]}" "${models[@]}"

# Conversion lane, every unorm value and every float exponent
verilator --binary --timing -O3 -j "$threads" --top-module zrop_bank_lane_tb \
  -Mdir "$build/lane" -o lane_tb \
  tests/bank/zrop_bank_reference.sv rtl/bank/zrop_bank_lane.sv tests/bank/zrop_bank_lane_tb.sv > "$build/lane.log"
"$build/lane/lane_tb" | tee "$build/lane_run.log" | grep -E "passed|FAIL"

# Bank, directed and random requests
verilator --binary --timing --assert -j "$threads" -Wno-lint -Wno-style --top-module zrop_bank_tb \
  -Mdir "$build/bank" -o bank_tb \
  "${rtl[@]}" "${models[@]}" tests/bank/zrop_bank_reference.sv tests/bank/zrop_bank_tb.sv > "$build/bank.log"
for seed in $seeds; do
  "$build/bank/bank_tb" "+verilator+seed+$seed" > "$build/bank_run_$seed.log" 2>&1 || {
    grep -v "^-" "$build/bank_run_$seed.log" | head -n 20
    exit 1
  }
  grep -E "passed" "$build/bank_run_$seed.log" | sed "s/^/seed $seed /"
done
