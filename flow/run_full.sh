#!/usr/bin/env bash
# Brodnica-CES from RTL to the finished GDS
#
# Placement and its checks (flow/run_to_place.sh), then the clock tree, routing, fill and
# the final database, three rounds of the timing ECO (flow/run_eco.sh: variants base_eco,
# base_eco2 and base_eco3) and a fourth for the output port registers' clocks (base_eco4),
# then the seal ring and density fill (scripts/finish_gds.py).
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

# Three rounds of the timing ECO (flow/eco.tcl) on the routed database, each a variant of
# its own: the first repairs from the routed database's parasitics, the second from the
# first's, where the nets that the first changed had only estimates (run 8: after one round
# 21 antenna nets, slew over the limit on 10 pins and 3 capacitances; after two, no slack,
# slew or capacitance miss and 4 antenna nets). The third strips the repair's buffer chains
# and repairs without buffering (run 10: -0.148 ns after two rounds, behind a chain of 50),
# then repairs the design rules once more on its own extraction of the rerouted wires.
ECO_ANTENNA_ROUNDS=0 flow/run_eco.sh "$variant" "${variant}_eco" none
flow/run_eco.sh "${variant}_eco" "${variant}_eco2" none
ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1 flow/run_eco.sh "${variant}_eco2" "${variant}_eco3" none

# The fourth round moves output port registers that are clocked more than 0.25 ns after their
# clock's mean arrival onto leaves near it (flow/port_clock.tcl), with the routed parasitics of
# the third round, then repairs without buffering and extracts as the third does (run 17: the
# tree step left the line_tx_clk registers of lines 3 and 4 0.516 ns after the mean, against
# the sign-off's 0.5). The finished GDS is build/final_${variant}_eco4/brodnica_ces.gds.
ECO_PORT_CLOCKS="core_clk utopia_clk spi_clk" ECO_STRIP_CHAINS=1 ECO_ROUTED_REPAIR=1 \
  flow/run_eco.sh "${variant}_eco3" "${variant}_eco4"

if [ "$place_status" -ne 0 ]; then
  echo "placement checks failed (see above); the flow went on to GDS"
fi
exit "$place_status"
