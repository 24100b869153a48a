#!/usr/bin/env bash
# ============================================================================
# run.sh : formal proofs of the spine and their failing variants
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/formal}")
jobs=${JOBS:-2}
limit=${LIMIT:-120}
proofs=(front_hold range_beats tile_list)
mkdir -p "$build"
cd "$root"

# Each proof has a design task that must pass and a variant that must fail.
# A task that errs or stays undecided gives neither line, so it fails.
passed=0
failed=0
for proof in "${proofs[@]}"; do
  log=$build/$proof.log
  (cd "tests/formal/$proof" && timeout "$limit" sby -f -j "$jobs" --prefix "$build/$proof" "$proof.sby") > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] \
     && grep -q "${proof}_design\] DONE (PASS, rc=0)" "$log" \
     && [[ $(grep -c "\] DONE (FAIL, rc=0)" "$log") -eq 1 ]]; then
    echo "formal $proof: design proved, variant failed"
    passed=$((passed + 1))
  else
    grep -E "DONE|failed assertion|ERROR" "$log" | tail -n 10
    echo "formal $proof: FAILED (exit $status)"
    failed=$((failed + 1))
  fi
done

echo "formal: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
