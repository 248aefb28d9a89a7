#!/usr/bin/env bash
# The project's own sign-off checks on the finished layout, beside the signoff command
#
# Usage: scripts/own_checks.sh [SIGNOFF_OUT]   (default build/signoff)
# Each check's log goes to build/own_checks/NAME.log; the summary names each one PASS or
# FAIL, and the script fails if any failed or could not run.
set -uo pipefail

cd "$(dirname "$0")/.."
signoff_out=${1:-build/signoff}
results=build/flow/results/ihp-sg13g2/brodnica_ces/${STAGE:-base_eco4}
reports=build/flow/reports/ihp-sg13g2/brodnica_ces/base
logs=build/own_checks
mkdir -p "$logs"

failed=0
run_check() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $logs/$name.log)"
    failed=1
  fi
  grep -h '^FIGURE' "$logs/$name.log" || true
}

run_check scan_shift tests/scan/run.sh "$results/6_final.v" "$reports/scan_chains.txt"
run_check reset_xcheck tests/xcheck/run.sh "$results/6_final.v"
run_check current_density openroad -python scripts/check_current_density.py "$signoff_out" --odb "$results/6_final.odb"
run_check floorplan openroad -python scripts/check_floorplan.py "$results/6_final.odb" --stage routed

exit $failed
