#!/usr/bin/env bash
# Brodnica-CES from RTL to the finished GDS
#
# Placement and its checks (flow/run_to_place.sh), then the clock tree, routing, fill and
# the final database, the timing ECO (flow/eco.tcl, variant base_eco), then the seal ring and
# density fill (scripts/finish_gds.py).
# A failed placement check is reported and the run goes on, so that the sign-off sees
# every miss; a failed flow step stops it.
#
# Environment: WORK_HOME (default build/flow), FLOW_VARIANT (default base), NUM_CORES
# (default 8).
set -uo pipefail

cd "$(dirname "$0")/.."
project=$PWD
work=${WORK_HOME:-$project/build/flow}
variant=${FLOW_VARIANT:-base}
results=$work/results/ihp-sg13g2/brodnica_ces/$variant
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work"
      FLOW_VARIANT="$variant" NUM_CORES="${NUM_CORES:-8}")

place_status=0
flow/run_to_place.sh || place_status=$?
if [ ! -f "$results/3_place.odb" ] && [ ! -f "$results/3_5_place_dp.odb" ]; then
  echo "placement did not finish"
  exit 1
fi

set -e
"${orfs[@]}" finish

# timing ECO on the routed database, as a variant of its own
eco_variant=${variant}_eco
eco_results=$work/results/ihp-sg13g2/brodnica_ces/$eco_variant
eco=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work"
     FLOW_VARIANT="$eco_variant" NUM_CORES="${NUM_CORES:-8}")
mkdir -p "$eco_results"
cp "$results/6_final.odb" "$eco_results/6_eco_in.odb"
# the committed constraints, read afresh (flow/eco.tcl)
echo "source $project/constraints/flow.sdc" > "$eco_results/6_eco_in.sdc"
# the sign-off's own parasitics of the routed database, one SPEF for each corner
signoff run signoff/brodnica_ces.toml -D stage="$variant" --only parasitics \
  --out "$work/signoff-parasitics-$variant" || echo "the parasitics check failed; its SPEFs serve the ECO"
ECO_PARASITICS="$work/signoff-parasitics-$variant/parasitics" \
  "${eco[@]}" run RUN_SCRIPT="$project/flow/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
"${eco[@]}" do-6_report do-gds
cp "$eco_results/6_1_fill.sdc" "$eco_results/6_final.sdc"

mkdir -p build/final
PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r scripts/finish_gds.py \
  -rd input="$eco_results/6_final.gds" -rd output=build/final/brodnica_ces.gds

if [ "$place_status" -ne 0 ]; then
  echo "placement checks failed (see above); the flow went on to GDS"
fi
exit "$place_status"
