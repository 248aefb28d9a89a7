#!/usr/bin/env bash
# Brodnica-CES through global placement and scan stitching, and the CI checks on that database
set -euo pipefail

cd "$(dirname "$0")/.."
project=$PWD
work=${WORK_HOME:-$project/build/flow}
variant=${FLOW_VARIANT:-base}
step=${1:-all}
case $step in
  all | flow | checks) ;;
  *) echo "usage: flow/run_ci_place.sh [flow|checks]"; exit 2 ;;
esac
results=$work/results/ihp-sg13g2/brodnica_ces/$variant
checks=$work/checks/$variant

# The flow's make must not join the caller's job slots or take its -k.
unset MAKEFLAGS MFLAGS
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work"
      FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-8}")

# flow
if [ "$step" = all ] || [ "$step" = flow ]; then
  "${orfs[@]}" 3_3_place_gp
  echo "placed and stitched: $results/3_3_place_gp.odb"
fi
if [ "$step" = flow ]; then
  exit 0
fi

# The chains are stitched right after the first global placement (3_1), so the second
# one's database holds them beside the fixed macros and the grid.
placed=$results/3_3_place_gp.odb
if [ ! -f "$placed" ] || [ ! -f "$results/1_synth.odb" ]; then
  echo "FAIL no synthesized or globally placed database in $results"
  exit 1
fi
mkdir -p "$checks"

# settings the checks share with the flow
export PROJECT_DIR=$project
export PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
SLOW_LIB_FILES=$("${orfs[@]}" --no-print-directory print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
export SLOW_LIB_FILES

# checks, one process each
names=()
pids=()
start_check() {
  local name=$1
  shift
  "$@" >"$checks/$name.log" 2>&1 &
  names+=("$name")
  pids+=("$!")
}

CHECK_ODB=$results/1_synth.odb start_check cells openroad -no_init -threads 1 -exit flow/count_cells.tcl
CHECK_ODB=$placed start_check layout openroad -no_init -threads 1 -exit flow/check_layout.tcl
for mode in func bist shift flow; do
  CHECK_ODB=$placed CHECK_MODE=$mode \
    start_check "timing_$mode" openroad -no_init -threads 1 -exit flow/check_timing.tcl
done
start_check floorplan openroad -python -threads 1 scripts/check_floorplan.py "$placed" --stage global

# results in a fixed order
failed=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  if wait "${pids[$index]}"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $checks/$name.log)"
    grep -E '^FAIL|Error' "$checks/$name.log" | head -20 || true
    failed+=("$name")
  fi
  grep -h '^FIGURE' "$checks/$name.log" || true
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "CHECKS FAIL ${failed[*]}"
  exit 1
fi
echo "CHECKS PASS ${#names[@]} checks on $placed"
