#!/usr/bin/env bash
# ============================================================================
# run.sh : top-level testbench of partial copies and bank merges
# ============================================================================
# RTL=DIR runs the testbench against the rtl/ folder of another tree.
# BUILD=DIR puts the file list and the logs there.
# SIM_RTL holds the simulator command with {files} and {top}, as make sets it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_root=${RTL:-$root}
build=${BUILD:-$root/build/top_merge}
command=${SIM_RTL:-}
runs=("+test=tail +seed=1" "+test=tail +seed=2 +fills=30" "+test=merge +seed=3" "+test=empty +seed=4")
cd "$root"

# Sources
[[ -n $command ]] || { echo "run.sh: no simulator command in SIM_RTL"; exit 1; }
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
sources=()
for file in "${design[@]}"; do
  sources+=("$rtl_root/$file")
done
bench=(tb/zrop_tb_pkg.sv tb/zrop_tb_apb.sv tb/zrop_tb_fabric.sv tests/top_merge/zrop_merge_tb.sv)
models=(tb/models/*.sv)
for file in "${sources[@]}" "${bench[@]}" "${models[@]}"; do
  [[ -f $file ]] || { echo "run.sh: missing $file"; exit 1; }
done

mkdir -p "$build"
printf '%s\n' "${models[@]/#/$root/}" "${sources[@]}" "${bench[@]/#/$root/}" > "$build/files.f"
command=${command//\{files\}/$build/files.f}
command=${command//\{top\}/zrop_merge_tb}
read -ra words <<< "$command"

# Runs
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  start=$(date +%s%N)
  code=0
  # shellcheck disable=SC2086
  timeout 120 "${words[@]}" $args > "$log" 2>&1 || code=$?
  tenths=$((($(date +%s%N) - start) / 100000000))
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1 || true)
  figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ';' - || true)
  if [[ $code -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "$name: BENCH PASS ($((tenths / 10)).$((tenths % 10)) s) $figures"
  else
    echo "$name: FAIL, exit $code ($((tenths / 10)).$((tenths % 10)) s) $figures"
    if grep -q '^BENCH FAIL' "$log"; then
      grep '^BENCH FAIL' "$log" | head -n 10
    else
      tail -n 10 "$log"
    fi
    status=1
  fi
done
exit $status
