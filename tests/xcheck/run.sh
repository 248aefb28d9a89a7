#!/usr/bin/env bash
# Four-state reset check of a Brodnica-CES netlist in Icarus Verilog
#
# Usage: tests/xcheck/run.sh [NETLIST]   (default: the synthesized netlist)
# Icarus cannot parse the concurrent assertions in the RTL, so the check runs on a netlist.
set -euo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/brodnica_ces/base/1_2_yosys.v}
work=${XCHECK_WORK:-build/xcheck}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

if [ ! -f "$netlist" ]; then
  echo "XCHECK FAIL: no netlist at $netlist"
  exit 1
fi

# The kit's flops and latches switch in zero time, and Icarus then lets a flop behind a
# deeper clock buffer chain capture its neighbour's new value. A copy of the cell models
# with 100 ps on every sequential primitive keeps shift and capture in order.
sed -E 's/^(\s*ihp_(dff|latch)[a-z0-9_]*) \(/\1 #0.1 (/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"

# bond pads have no kit model and no function
echo 'module bondpad_70x70 (inout pad); endmodule' > "$work/bondpad.v"

sram=$kit/sg13g2_sram/verilog
sources=(
  tests/xcheck/xcheck_tb.sv
  "$netlist"
  "$work/sg13g2_stdcell_delayed.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$work/bondpad.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)

# compile
# Icarus reports each ifnone edge path of the kit's specify blocks as unsupported. Specify
# blocks are not elaborated here, so those lines are dropped and everything else is kept.
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" "${sources[@]}" \
     2> "$work/compile.log"; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  echo "XCHECK FAIL: compile error (see $work/compile.log)"
  exit 1
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20 || true

# simulate
if ! vvp -n "$work/xcheck.vvp" | tee "$work/sim.log"; then
  echo "XCHECK FAIL: the simulator stopped with an error"
  exit 1
fi
if grep -q "^XCHECK PASS$" "$work/sim.log"; then
  exit 0
fi
echo "XCHECK FAIL (see $work/sim.log)"
exit 1
