#!/usr/bin/env bash
# Brodnica-CES from RTL through global and detailed placement, then the CI checks
# on the placed database.
# Fails on an unconstrained endpoint, an SDC command that matches nothing, an illegal
# macro, an unconnected supply pin or a floorplan miss.
#
# Environment: WORK_HOME (default build/flow), FLOW_VARIANT (default base), NUM_CORES
# (default 8), RTL_FILES (default: the files of design.json).
set -euo pipefail

cd "$(dirname "$0")/.."
project=$PWD
work=${WORK_HOME:-$project/build/flow}
variant=${FLOW_VARIANT:-base}
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work"
      FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-8}")
if [ -n "${RTL_FILES:-}" ]; then
  orfs+=(RTL_FILES="$RTL_FILES")
fi
results=$work/results/ihp-sg13g2/brodnica_ces/$variant
checks=$work/checks/$variant
mkdir -p "$checks"

# flow
"${orfs[@]}" 3_5_place_dp

# settings the checks share with the flow
export PROJECT_DIR=$project
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
SLOW_LIB_FILES=$("${orfs[@]}" --no-print-directory print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
export SLOW_LIB_FILES

failed=0
run_check() {
  local name=$1
  shift
  if "$@" >"$checks/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $checks/$name.log)"
    grep -E '^FAIL|Error' "$checks/$name.log" | head -20 || true
    failed=1
  fi
  grep -h '^FIGURE' "$checks/$name.log" || true
}

CHECK_ODB=$results/1_synth.odb run_check cells openroad -no_init -exit flow/count_cells.tcl
CHECK_ODB=$results/3_5_place_dp.odb run_check layout openroad -no_init -exit flow/check_layout.tcl
for mode in func bist shift flow; do
  CHECK_ODB=$results/3_5_place_dp.odb CHECK_MODE=$mode \
    run_check "timing_$mode" openroad -no_init -threads 4 -exit flow/check_timing.tcl
done
run_check floorplan openroad -python scripts/check_floorplan.py "$results/3_5_place_dp.odb"

exit $failed
