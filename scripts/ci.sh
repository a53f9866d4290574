#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${NUM_THREADS:-8}"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# Fail a signoff run unless its verdict is the one expected
signoff_step() {
  local expected="$1"
  shift
  local log
  log=$(mktemp)
  signoff run "$@" -j "$threads" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ "$verdict" == SIGNOFF\ $expected* ]]
}

step model python3 model/dfs_model.py --self-test
step function signoff_step PARTIAL signoff/petrolia_dfs.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function
step sram-clocks python3 scripts/sram_clocks.py
step place make place NUM_THREADS="$threads"
step early signoff_step PARTIAL signoff/petrolia_dfs.toml --early build/petrolia_dfs/5_place.odb --out build/signoff/ci-early
step floorplan make check-floorplan NUM_THREADS="$threads"
step dead-drivers make check-dead-drivers NUM_THREADS="$threads"
step netlist signoff_step PARTIAL signoff/petrolia_dfs.toml -D database=build/petrolia_dfs/5_place.odb --only size,structure,crossings,equiv,gatesim --out build/signoff/ci-netlist

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
