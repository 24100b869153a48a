#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and unit benches of the bank partition
# ============================================================================
# RTL=DIR runs the checks against the rtl/ folder of another tree.
# BUILD=DIR puts the file lists and the logs there.
# LINT_RTL and SIM_RTL hold the lint and simulator commands with {files} and
# {top}, as make sets them.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL:-$root}
build=${BUILD:-$root/build/bank_rtl}
seeds=${SEEDS:-"1 2 3"}
lint=${LINT_RTL:-}
command=${SIM_RTL:-}
cd "$root"

# Sources
[[ -n $lint ]] || { echo "run.sh: no lint command in LINT_RTL"; exit 1; }
[[ -n $command ]] || { echo "run.sh: no simulator command in SIM_RTL"; exit 1; }
rtl=("$rtl_root"/rtl/zrop_pkg.sv "$rtl_root"/rtl/lib/zrop_clock_gate.sv "$rtl_root"/rtl/lib/zrop_sram_256x128.sv
     "$rtl_root"/rtl/lib/zrop_sram_256x32.sv "$rtl_root"/rtl/bank/*.sv)
models=("$root"/tb/models/*.sv)
reference=$root/tests/bank/zrop_bank_reference.sv
for file in "${rtl[@]}" "${models[@]}" "$reference" tests/bank/zrop_bank_lane_tb.sv tests/bank/zrop_bank_tb.sv; do
  [[ -f $file ]] || { echo "run.sh: missing $file"; exit 1; }
done

mkdir -p "$build"
printf '%s\n' "${rtl[@]}" "${models[@]}" > "$build/lint.f"
printf '%s\n' "$reference" "$rtl_root/rtl/bank/zrop_bank_lane.sv" "$root/tests/bank/zrop_bank_lane_tb.sv" > "$build/lane.f"
printf '%s\n' "${rtl[@]}" "${models[@]}" "$reference" "$root/tests/bank/zrop_bank_tb.sv" > "$build/bank.f"

# Command words with the placeholders filled in
fill() {
  local text=${1//\{files\}/$2}
  echo "${text//\{top\}/$3}"
}

# Lint
read -ra words <<< "$(fill "$lint" "$build/lint.f" zrop_bank)"
"${words[@]}" > "$build/lint.log" 2>&1 || { tail -n 20 "$build/lint.log"; exit 1; }
grep '^Warning' "$build/lint.log" || true

# Conversion lane, every unorm value and every float exponent
read -ra words <<< "$(fill "$command" "$build/lane.f" zrop_bank_lane_tb)"
timeout 120 "${words[@]}" > "$build/lane_run.log" 2>&1 || {
  grep -E "passed|FAIL" "$build/lane_run.log" || tail -n 20 "$build/lane_run.log"
  exit 1
}
grep -E "passed, 0 failed" "$build/lane_run.log" || { tail -n 20 "$build/lane_run.log"; exit 1; }

# Bank, directed and random requests
read -ra words <<< "$(fill "$command" "$build/bank.f" zrop_bank_tb)"
for seed in $seeds; do
  log="$build/bank_run_$seed.log"
  timeout 120 "${words[@]}" --seed "$seed" > "$log" 2>&1 || {
    grep -v "warning:" "$log" | head -n 20
    exit 1
  }
  grep -E "passed, 0 failed" "$log" | sed "s/^/seed $seed /" || { tail -n 20 "$log"; exit 1; }
done
