#!/usr/bin/env bash
# Scan shift and capture simulation of a Brodnica-CES netlist through every chain, in Icarus Verilog
#
# Usage: tests/scan/run.sh [NETLIST [CHAINS]]
#   defaults: the final netlist and the stitcher's chain list
#   SCAN_PATTERNS sets the number of capture patterns (default 2)
set -euo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/results/ihp-sg13g2/brodnica_ces/base/6_final.v}
chains=${2:-build/flow/reports/ihp-sg13g2/brodnica_ces/base/scan_chains.txt}
work=${SCAN_WORK:-build/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

for input in "$netlist" "$chains"; do
  if [ ! -f "$input" ]; then
    echo "SCAN FAIL: $input does not exist"
    exit 1
  fi
done

# chains traced in the netlist against the list
if ! python3 tests/scan/scan_chains.py trace "$netlist" "$chains" --out "$work"; then
  echo "SCAN FAIL: the netlist's chains are broken or differ from $chains"
  exit 1
fi

# capture patterns and their expected unload
# The expected bits come from the cells' Liberty functions, not from the simulator. SRAM read
# data is unknown there, so the flops that take it are left out and counted. Primary outputs
# are not compared.
patterns=${SCAN_PATTERNS:-2}
if ! python3 tests/scan/capture.py prepare "$netlist" --patterns "$patterns" --out "$work" \
     | tee "$work/capture_model.log"; then
  echo "SCAN FAIL: no capture patterns"
  exit 1
fi

# The longest chain is shifted through its length and 128 clocks more, so that at least
# 128 bits come out of every chain.
longest=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"]))' "$work/chains.json")
cycles=$((longest + 128))

# The kit's flops and latches switch in zero time, and Icarus then lets a flop behind a
# deeper clock buffer chain capture its neighbour's new value. A copy of the cell models
# with 100 ps on every sequential primitive keeps shift and capture in order.
sed -E 's/^(\s*ihp_(dff|latch)[a-z0-9_]*) \(/\1 #0.1 (/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"

# bond pads have no kit model and no function
echo 'module bondpad_70x70 (inout pad); endmodule' > "$work/bondpad.v"

sram=$kit/sg13g2_sram/verilog
sources=(
  tests/scan/scan_tb.sv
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
if ! iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$work/scan.vvp" "${sources[@]}" \
     2> "$work/compile.log"; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
  echo "SCAN FAIL: compile error (see $work/compile.log)"
  exit 1
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20 || true

# shift and capture, side by side
rm -f "$work/shift.txt" "$work/capture.txt"
vvp -n "$work/scan.vvp" +cycles=$cycles +dump="$work/shift.txt" > "$work/sim.log" 2>&1 &
shift_run=$!
vvp -n "$work/scan.vvp" +vectors="$work/vectors.txt" +dump="$work/capture.txt" > "$work/capture_sim.log" 2>&1 &
capture_run=$!
shift_status=0
capture_status=0
wait $shift_run || shift_status=$?
wait $capture_run || capture_status=$?
cat "$work/sim.log" "$work/capture_sim.log"
if [ $shift_status -ne 0 ] || [ $capture_status -ne 0 ]; then
  echo "SCAN FAIL: the simulator stopped with an error"
  exit 1
fi

# judge
failed=0
python3 tests/scan/scan_chains.py judge "$work/shift.txt" --out "$work" | tee "$work/judge.log" || failed=1
python3 tests/scan/capture.py judge "$work/capture.txt" --out "$work" | tee "$work/capture.log" || failed=1
if [ $failed -eq 0 ]; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL (see $work/judge.log and $work/capture.log)"
exit 1
