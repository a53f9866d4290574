#!/usr/bin/env bash
# Sign-off run and the project's own checks on the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

results="${RESULTS_DIR:-build/petrolia_dfs}"
threads="${NUM_THREADS:-8}"
out="${SIGNOFF_OUT:-build/signoff/petrolia_dfs}"
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name="$1"
  shift
  echo "signoff.sh: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff.sh: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff.sh: $name FAILED"
  fi
}

# Accept PASS, or OPEN with every miss on the pending list
signoff_run() {
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  # shellcheck disable=SC2086
  signoff run signoff/petrolia_dfs.toml -D results="$results" -D database="$results/final.odb" \
    -j "$threads" --out "$out" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
  echo "signoff.sh: verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF OPEN"* ]]
}

check signoff signoff_run
check macro-power python3 scripts/macro_power.py "$out" signoff/petrolia_dfs.limits.toml
check power-sources python3 scripts/power_sources.py "$results/power_sources.json" signoff/power_sources.toml --check
check floorplan python3 scripts/check_floorplan.py --odb "$results/5_place.odb" --chains "$results/scan_chains.json" --settings flow/settings.mk
check pin-order python3 scripts/pin_order.py "$results/final.def"
check four-state python3 scripts/reset_xcheck.py --netlist "$results/final.v"
check scan-flush python3 scripts/scan_flush.py --odb "$results/final.odb" --chains "$results/scan_chains.json"

echo "signoff.sh: failed: ${failures[*]:-none}"
echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
