#!/usr/bin/env bash
# One more round of the timing ECO (flow/eco.tcl) on a finished variant
#
# Usage: flow/run_eco.sh FROM TO [GDS_OUT]
# Reads variant FROM's 6_final.odb and the sign-off's parasitics of it, writes variant TO
# through the flow's final report and GDS, and the finished GDS (seal ring and density
# fill, scripts/finish_gds.py) to GDS_OUT (default build/final_TO/brodnica_ces.gds; none
# for no GDS). flow/run_full.sh runs four rounds: base to base_eco, base_eco to base_eco2, base_eco2
# to base_eco3 and base_eco3 to base_eco4.
#
# Environment: WORK_HOME (default build/flow), NUM_CORES (default 8), ECO_STRIP_CHAINS,
# ECO_ROUTED_REPAIR and ECO_PORT_CLOCKS (flow/eco.tcl), ECO_ANTENNA_ROUNDS
# (default 3: checks for antenna nets after the reroute, each followed by a repair), and
# DETAILED_ROUTE_THREADS to route on fewer threads than the configuration's while other
# runs share the machine.
set -euo pipefail

cd "$(dirname "$0")/.."
project=$PWD
from=$1
to=$2
gds_out=${3:-build/final_$to/brodnica_ces.gds}
work=${WORK_HOME:-$project/build/flow}
from_results=$work/results/ihp-sg13g2/brodnica_ces/$from
to_results=$work/results/ihp-sg13g2/brodnica_ces/$to
eco=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work"
     FLOW_VARIANT="$to" NUM_CORES="${NUM_CORES:-8}")
if [ -n "${DETAILED_ROUTE_THREADS:-}" ]; then
  eco+=(DETAILED_ROUTE_THREADS="$DETAILED_ROUTE_THREADS")
fi

test -f "$from_results/6_final.odb" || { echo "no $from_results/6_final.odb"; exit 1; }
mkdir -p "$to_results"
cp "$from_results/6_final.odb" "$to_results/6_eco_in.odb"
echo "source $project/constraints/flow.sdc" > "$to_results/6_eco_in.sdc"
signoff run signoff/brodnica_ces.toml -D stage="$from" -D work="$(dirname "$work")" --only parasitics \
  --out "$work/signoff-parasitics-$from" || echo "the parasitics check failed; its SPEFs serve the ECO"
ECO_PARASITICS="$work/signoff-parasitics-$from/parasitics" \
  "${eco[@]}" run RUN_SCRIPT="$project/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
if [ "$gds_out" = none ]; then
  "${eco[@]}" do-6_report
  cp "$to_results/6_1_fill.sdc" "$to_results/6_final.sdc"
  exit 0
fi
"${eco[@]}" do-6_report do-gds
cp "$to_results/6_1_fill.sdc" "$to_results/6_final.sdc"

mkdir -p "$(dirname "$gds_out")"
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r scripts/finish_gds.py \
  -rd input="$to_results/6_final.gds" -rd output="$gds_out"
