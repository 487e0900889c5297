#!/usr/bin/env bash
# ============================================================================
# bench_cases.sh  -  top bench on named cases outside the sign-off runs
# ============================================================================
# Usage: bench_cases.sh RTL_DIR RUN_DIR CASE...
# A case is the name of its files under tests/cases, run with the plusargs
# +test=CASE. The script passes only when every case ends in BENCH PASS.
set -euo pipefail

rtl_dir=$1
run_dir=$2
shift 2
cases=("$@")
threads=${SIM_THREADS:-2}
gates=${SIM_GATES:-build/sim/cells/icg_models.v}

fail() {
  echo "bench cases: FAIL, $*"
  exit 1
}

[ -s "$gates" ] || fail "$gates is missing"
[ -d "$rtl_dir" ] || fail "$rtl_dir is missing"
[ ${#cases[@]} -gt 0 ] || fail "no case named"
rm -rf "$run_dir"
mkdir -p "$run_dir/runs"

# ----------------------------------------------------------------------------
# Sources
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
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-ZERODLY --x-initial unique --x-assign unique --threads 1 -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module dtu_tb --prefix Vbench -o bench \
  --Mdir "$run_dir/obj" \
  "${packages[@]}" tb/dtu_tb_pkg.sv "$gates" views/fakeram7_128x64.sv views/fakeram_256x128.sv \
  tb/thermal_droop_sensor.sv "${rtl_files[@]}" tb/dtu_tb.sv \
  > "$run_dir/build.log" 2>&1 || { tail -20 "$run_dir/build.log"; fail "the bench did not build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for name in "${cases[@]}"; do
  log=$run_dir/runs/test=$name.log
  [ -s "tests/cases/$name.ctrl.hex" ] || { echo "bench cases: $name failed, no case files"; failed=$((failed + 1)); continue; }
  status=0
  timeout 600 "$run_dir/obj/bench" +verilator+seed+1 +test="$name" +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && [ "$(grep "^BENCH" "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "bench cases: $name passed"
    passed=$((passed + 1))
  else
    echo "bench cases: $name failed, exit status $status ($log)"
    grep "BENCH FAIL" "$log" | head -8 | sed 's/^/  /' || true
    failed=$((failed + 1))
  fi
done

echo "bench cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
