#!/usr/bin/env bash
# ============================================================================
# gate_idle.sh  -  bench runs with the quiet-window clock gate monitor
# ============================================================================
# Usage: gate_idle.sh RTL_DIR RUN_DIR
set -euo pipefail

rtl_dir=$1
run_dir=$2
threads=${SIM_THREADS:-3}
gates=${SIM_GATES:-build/sim/cells/icg_models.v}
started=$(date +%s)

fail() {
  echo "gate idle: FAIL, $*"
  exit 1
}

[ -s "$gates" ] || fail "$gates is missing"
[ -d "$rtl_dir" ] || fail "$rtl_dir is missing"
rm -rf "$run_dir"
mkdir -p "$run_dir/runs"

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
# The sensor's port stub gives way to its bench model, as in the sign-off
# bench. Packages come first.
rtl_sources() {
  python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    if not name.endswith("/thermal_droop_sensor.sv") and name.endswith("_pkg.sv") == (sys.argv[2] == "packages"):
        print(name.replace("rtl/", sys.argv[1] + "/", 1))
' "$rtl_dir" "$1"
}
mapfile -t packages < <(rtl_sources packages)
mapfile -t rtl_files < <(rtl_sources units)
mapfile -t runs < <(python3 -c '
import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run)
')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#packages[@]} -gt 0 ] && [ ${#rtl_files[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] \
  || fail "design.json names no package, no sources or no runs"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-ZERODLY --x-initial unique --x-assign unique --threads 1 -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module dtu_tb --prefix Vbench -o bench \
  --Mdir "$run_dir/obj" \
  "${packages[@]}" tb/dtu_tb_pkg.sv "$gates" views/fakeram7_128x64.sv views/fakeram_256x128.sv \
  tb/thermal_droop_sensor.sv "${rtl_files[@]}" tb/dtu_tb.sv sim/gate_idle.sv \
  > "$run_dir/build.log" 2>&1 || { tail -20 "$run_dir/build.log"; fail "the bench did not build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Runs are named as the sign-off names them, plusargs joined by commas.
printf '%s\n' "${runs[@]}" | xargs -P "$threads" -I {} bash -c '
  name=$(echo "$1" | sed "s/^+//; s/ +/,/g")
  timeout 600 "$2/obj/bench" +verilator+seed+1 $1 +period_ns=$3 > "$2/runs/$name.log" 2>&1
  echo $? > "$2/runs/$name.status"
' run {} "$run_dir" "$period"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A run passes only with the bench's own pass and the monitor's.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$run_dir/runs/$name.log
  status=$(cat "$run_dir/runs/$name.status" 2>/dev/null || echo missing)
  problem=""
  if [ "$status" != 0 ]; then
    problem="exit status $status"
  elif grep -q "BENCH FAIL" "$log" || [ "$(grep "^BENCH" "$log" | tail -1)" != "BENCH PASS" ]; then
    problem="the bench failed"
  elif grep -q "^GATE FAIL" "$log" || ! grep -q "^GATE PASS" "$log"; then
    problem="gated clock check failed"
  fi
  if [ -z "$problem" ]; then
    echo "gate idle: $name passed, $(grep "^GATE PASS" "$log" | sed 's/^GATE PASS //')"
    passed=$((passed + 1))
  else
    echo "gate idle: $name failed, $problem ($log)"
    grep -E "^(GATE|BENCH) FAIL" "$log" | head -8 | sed 's/^/  /' || true
    failed=$((failed + 1))
  fi
done

echo "gate idle: took $(( $(date +%s) - started )) s"
echo "gate idle: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#runs[@]} ]
