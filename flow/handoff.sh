#!/usr/bin/env bash
# Hand-off views of the finished chip, and their read-back into OpenSTA
#
# Usage: flow/handoff.sh [-r] [OUTDIR]
# OUTDIR defaults to build/handoff; -r reads back the views already in OUTDIR.
# Environment: WORK, the build folder of the final database (default build), and SIGNOFF,
# the whole sign-off of that database (default $WORK/signoff), whose parasitics are used.
set -euo pipefail

cd "$(dirname "$0")/.."
readback_only=0
if [ "${1:-}" = -r ]; then
  readback_only=1
  shift
fi
mkdir -p "${1:-build/handoff}"
out=$(cd "${1:-build/handoff}" && pwd)
work=$(cd "${WORK:-build}" && pwd)
signoff_dir=${SIGNOFF:-$work/signoff}
logs=$out/logs
mkdir -p "$logs"

results=$work/flow/results/ihp-sg13g2/brodnica_ces/base_eco4
odb=$results/6_final.odb
gds=$work/final_base_eco4/brodnica_ces.gds
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
modes=(func shift bist)

# Liberty of each corner
#
# Standard cells and SRAMs as in the flow's configuration, pads as in the sign-off's.
# The SRAMs' fast view is characterized at -55 C.
settings=$(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME="$work/flow" --no-print-directory \
  print-PLATFORM_DIR print-SRAM_SLOW_LIBS print-SRAM_TYP_LIBS print-SRAM_FAST_LIBS)
setting() { sed -n "s/^$1: //p" <<< "$settings"; }
platform=$(setting PLATFORM_DIR)
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib
declare -A libs
libs[slow_1p08V_125C]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io/sg13g2_io_slow_1p08V_3p0V_125C.lib $(setting SRAM_SLOW_LIBS)"
libs[typ_1p20V_25C]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $io/sg13g2_io_typ_1p2V_3p3V_25C.lib $(setting SRAM_TYP_LIBS)"
libs[fast_1p32V_m40C]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(setting SRAM_FAST_LIBS)"
for corner in "${corners[@]}"; do
  for lib in ${libs[$corner]}; do
    test -s "$lib" || { echo "no Liberty $lib"; exit 1; }
  done
done

# Tool sessions, each in the background with its log in logs/
declare -A pids
trap 'for pid in $(jobs -p); do pkill -P "$pid"; kill "$pid"; done 2>/dev/null || true' EXIT
session() {
  local name=$1
  shift
  (
    start=$SECONDS
    status=0
    "$@" > "$logs/$name.log" 2>&1 || status=$?
    echo $((SECONDS - start)) > "$logs/$name.seconds"
    exit $status
  ) &
  pids[$name]=$!
}
finish() {
  local name status
  for name in "$@"; do
    status=0
    wait "${pids[$name]}" || status=$?
    echo "$name: exit $status, $(cat "$logs/$name.seconds") s"
    if [ $status -ne 0 ] || ! grep -q '^HANDOFF FINISHED' "$logs/$name.log"; then
      grep -E 'READBACK FAILED|Error' "$logs/$name.log" | head -5
      echo "$name failed (see $logs/$name.log)"
      exit 1
    fi
  done
}

inline() {
  local line
  while IFS= read -r line || [ -n "$line" ]; do
    if [[ $line =~ ^source[[:space:]]+(constraints/[A-Za-z0-9_]+\.sdc)[[:space:]]*$ ]]; then
      printf '\n# %s\n' "${BASH_REMATCH[1]}"
      inline "${BASH_REMATCH[1]}"
    else
      printf '%s\n' "$line"
    fi
  done < "$1"
}

# the sign-off run that judged this database, if any
judged() {
  local sum
  sum=$(sha256sum "$odb" | cut -d' ' -f1)
  python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
sys.exit(sys.argv[2] not in [sum for path, sum in inputs.items() if path.endswith("/base_eco4/6_final.odb")])' \
    "$1/report.json" "$sum" 2>/dev/null
}

# Writing the views
if [ $readback_only -eq 0 ]; then
  test -f "$odb" || { echo "no finished database $odb"; exit 1; }
  test -f "$gds" || { echo "no finished GDS $gds"; exit 1; }
  rm -f "$out"/brodnica_ces*
  rm -f "$logs"/*

  # SDC of each mode, with every file that it sources inlined
  for mode in "${modes[@]}"; do
    sdc=$out/brodnica_ces_$mode.sdc
    inline "constraints/$mode.sdc" | cat -s > "$sdc"
    printf '\n# Routed database: clocks propagated\nset_propagated_clock [all_clocks]\n' >> "$sdc"
    if grep -nE '^[[:space:]]*(source|read_sdc|include)[[:space:]]' "$sdc"; then
      echo "$sdc still reads another file"
      exit 1
    fi
  done

  # Parasitics
  #
  # The sign-off's extraction gives one SPEF for each corner. They are taken from its whole
  # run only if that run judged this very database. Otherwise the sign-off's parasitics
  # check is run on it here, and the read-back finds any net that its SPEFs miss.
  parasitics=$signoff_dir
  if ! judged "$signoff_dir"; then
    parasitics=${PARASITICS_OUT:-$work/flow/signoff-parasitics-base_eco4}
    echo "$signoff_dir did not judge $odb; extracting into $parasitics"
    signoff run signoff/brodnica_ces.toml -D work="$work" --only parasitics -j 2 --out "$parasitics" \
      > "$logs/parasitics.log" 2>&1 || echo "the parasitics check failed; its SPEFs are used if all are there"
  fi
  echo "parasitics: $parasitics/parasitics"
  for corner in "${corners[@]}"; do
    cp "$parasitics/parasitics/$corner.spef" "$out/brodnica_ces_$corner.spef"
  done

  cp "$gds" "$out/brodnica_ces.gds"

  # Layout views, netlists and one timing model for each corner, two sessions at a time
  openroad=(openroad -no_init -no_splash -threads 1 -exit)
  export HANDOFF_DIR=$out HANDOFF_ODB=$odb
  HANDOFF_VIEW=layout session layout "${openroad[@]}" flow/handoff.tcl
  HANDOFF_VIEW=slow_1p08V_125C HANDOFF_LIBS=${libs[slow_1p08V_125C]} session slow_1p08V_125C "${openroad[@]}" flow/handoff.tcl
  finish layout slow_1p08V_125C
  HANDOFF_VIEW=typ_1p20V_25C HANDOFF_LIBS=${libs[typ_1p20V_25C]} session typ_1p20V_25C "${openroad[@]}" flow/handoff.tcl
  HANDOFF_VIEW=fast_1p32V_m40C HANDOFF_LIBS=${libs[fast_1p32V_m40C]} session fast_1p32V_m40C "${openroad[@]}" flow/handoff.tcl
  finish typ_1p20V_25C fast_1p32V_m40C
fi

# Read-back
views=(brodnica_ces.gds brodnica_ces.lef brodnica_ces.v brodnica_ces_lvs.v)
for corner in "${corners[@]}"; do
  views+=("brodnica_ces_$corner.lib" "brodnica_ces_$corner.spef")
done
for mode in "${modes[@]}"; do
  views+=("brodnica_ces_$mode.sdc")
done
for view in "${views[@]}"; do
  test -s "$out/$view" || { echo "no view $view in $out"; exit 1; }
done

readback_libs=""
for corner in "${corners[@]}"; do
  readback_libs+="$corner {${libs[$corner]}} "
done
sta=(sta -no_init -no_splash -threads 1 -exit flow/handoff_readback.tcl)
export READBACK_DIR=$out READBACK_LIBS=$readback_libs
rm -f "$logs"/readback_*
READBACK_MODE=func session readback_func "${sta[@]}"
READBACK_MODE=shift session readback_shift "${sta[@]}"
finish readback_func readback_shift
READBACK_MODE=bist session readback_bist "${sta[@]}"
READBACK_MODE=views session readback_views "${sta[@]}"
finish readback_bist readback_views

# Sizes and figures
echo
echo "views in $out:"
for view in "${views[@]}"; do
  printf '  %-34s %8s\n' "$view" "$(stat -c %s "$out/$view" | numfmt --to=si --suffix=B)"
done
grep -h -E '^(model|LVS netlist|netlist|parasitics)' "$logs"/readback_*.log | sort -u | sed 's/^/  /'

echo
if judged "$signoff_dir"; then
  reference=$signoff_dir/report.json
  echo "worst slack (ns), read-back against the sign-off in $signoff_dir:"
else
  reference=""
  echo "worst slack (ns); no sign-off run of this database to compare with:"
fi
python3 - "$reference" "$logs"/readback_{func,shift,bist}.tsv <<'EOF'
import hashlib, json, sys
report = json.load(open(sys.argv[1])) if sys.argv[1] else {"figures": {}, "inputs": {}}
figures = report["figures"]
for mode in ("func", "shift", "bist"):
    name = f"constraints/{mode}.sdc"
    if name in report["inputs"] and hashlib.sha256(open(name, "rb").read()).hexdigest() != report["inputs"][name]:
        print(f"  note: {name} differs from the file that the sign-off read")
apart = 0
print(f"  {'mode':6} {'corner':16} {'check':6} {'read-back':>10}" + (f" {'sign-off':>10} {'difference':>11}" if figures else ""))
for name in sys.argv[2:]:
    for line in open(name):
        mode, corner, *slacks = line.split()
        for check, slack in zip(("setup", "hold"), map(float, slacks)):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key in figures:
                difference = slack - figures[key]
                apart += abs(difference) > 0.001
                print(f"  {mode:6} {corner:16} {check:6} {slack:10.6f} {figures[key]:10.6f} {difference:+11.6f}")
            else:
                print(f"  {mode:6} {corner:16} {check:6} {slack:10.6f}" + (f" {'-':>10}" if figures else ""))
if apart:
    print(f"READBACK FAILED: {apart} figures more than 1 ps from the sign-off's")
    sys.exit(1)
EOF

echo
echo "func mode at the pins (worst setup slack at the slow corner, hold at the fast one, ns):"
awk -F'\t' '{ printf "  %-20s setup %8s %-22s hold %7s %s\n", $1, $2, $3, $4, $5 }' "$logs/readback_ports.tsv"

echo
echo "Not read back: the GDS and the abstract LEF (OpenSTA reads neither) and the LVS netlist's"
echo "supply connections (the netlist is read and linked, but the kit's Liberty has no supply"
echo "pins). The timing models are read as libraries, not timed against the chip."
echo "handoff: $SECONDS s"
