#!/usr/bin/env bash
# Longest receive cell time in one bench run, counted past the register's 255
#
# Usage: tests/rx_cell_time/run.sh [PLUSARG ...]   (default: +test=repairs)
set -euo pipefail

cd "$(dirname "$0")/../.."
work=${RX_CELL_WORK:-build/rx_cell_time}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=repairs)

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# build
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --top-module brodnica_ces_tb -o bench -j 4 -Itb -Irtl \
  tests/rx_cell_time/cells.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  $rtl $bench tests/rx_cell_time/rx_cell_probe.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "RX CELL TIME FAIL: build error"; exit 1; }

# run
"$work/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=8.5734 | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log" || { echo "RX CELL TIME FAIL: the bench run failed"; exit 1; }
grep -q "^PROBE rx cell cycles" "$work/run.log" || { echo "RX CELL TIME FAIL: no probe figure"; exit 1; }
grep "^PROBE rx cell cycles" "$work/run.log"
