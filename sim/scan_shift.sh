#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  -  build and run the scan shift test of one level
# ============================================================================
# Usage: scan_shift.sh LEVEL RUN_DIR NETLIST...
# The level's own netlist comes first; the top also takes the partitions'.
set -euo pipefail

level=$1
run_dir=$2
shift 2
netlists=("$@")
threads=${SIM_THREADS:-3}
cells=${SIM_CELLS:-build/sim/cells/asap7_cells.v}
reports=${SIM_REPORTS:-build/flow}
started=$(date +%s)

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

for file in "${netlists[@]}" "$cells"; do
  [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$run_dir"

# ----------------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------------
case $level in
  dtu_slice) memories=(views/fakeram_256x128.sv) ; extra=() ;;
  dtu_setup) memories=(views/fakeram7_128x64.sv) ; extra=() ;;
  dtu_top)   memories=(views/fakeram_256x128.sv views/fakeram7_128x64.sv)
             extra=(--hierarchical sim/scan_shift.vlt sim/sensor_stub.sv) ;;
  *)         fail "unknown level $level" ;;
esac
define=LEVEL_$(echo "$level" | tr a-z A-Z)

python3 sim/scan_lengths.py --level "$level" --reports "$reports" --out "$run_dir/lengths.hex" \
  || fail "no chain lengths for $level"

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# The model is rebuilt only when a source changes. Each Verilator process
# runs one thread and make runs at most $threads jobs, hierarchical blocks
# included.
sources=("$cells" "${netlists[@]}" "${memories[@]}" sim/scan_shift_tb.sv sim/scan_shift.vlt sim/sensor_stub.sv)
digest=$( { echo "$level ${netlists[*]}"; cat "${sources[@]}"; } | sha256sum | cut -d' ' -f1)
binary=$run_dir/obj/scan_shift
if [ -x "$binary" ] && [ "$(cat "$run_dir/model.hash" 2>/dev/null)" = "$digest" ]; then
  echo "scan shift: $level model is up to date"
else
  echo "scan shift: building the $level model"
  rm -rf "$run_dir/obj" "$run_dir/model.hash"
  verilator --binary --timing --build-jobs "$threads" --verilate-jobs 1 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique \
    --top-module scan_shift_tb "+define+$define" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Mdir "$run_dir/obj" -o scan_shift "${extra[@]}" "$cells" "${netlists[@]}" "${memories[@]}" \
    sim/scan_shift_tb.sv > "$run_dir/build.log" 2>&1 \
    || { tail -20 "$run_dir/build.log"; fail "the $level model did not build"; }
  echo "$digest" > "$run_dir/model.hash"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
status=0
"$binary" "+lengths=$run_dir/lengths.hex" +verilator+seed+11 +verilator+rand+reset+2 \
  > "$run_dir/shift.log" 2>&1 || status=$?
grep -E "^scan (chain|shift)" "$run_dir/shift.log" || true
grep -q "^scan shift: PASS" "$run_dir/shift.log" || status=1
echo "scan shift: $level took $(( $(date +%s) - started )) s"
exit $status
