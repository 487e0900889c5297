#!/usr/bin/env bash
# ============================================================================
# scan_bad.sh  -  scan shift test on a broken setup netlist
# ============================================================================
# Usage: scan_bad.sh SETUP_NETLIST
# Chain 1 is cut and chain 2 loses the flops between two swapped scan inputs,
# so exactly those two chains must fail, chain 2 at its shortened length.
set -uo pipefail

netlist=$1
run_dir=${SIM_DIR:-build/sim}/tests/scan
mkdir -p "$run_dir"

python3 tests/sim/bad_inputs.py scan --netlist "$netlist" --out "$run_dir/dtu_setup_bad.v" \
  --cut-chain 1 --cut-at 100 --swap-chain 2 --swap-at 200 300 | tee "$run_dir/bad_inputs.log" \
  || { echo "test-sim-scan: the bad netlist was not written"; exit 1; }
remaining=$(sed -n 's/.*leaving \([0-9]*\)$/\1/p' "$run_dir/bad_inputs.log")

sim/scan_shift.sh dtu_setup "$run_dir/dtu_setup" "$run_dir/dtu_setup_bad.v" > "$run_dir/scan.log" 2>&1
status=$?
cat "$run_dir/scan.log"

line() {
  grep -E "^scan chain +$1 " "$run_dir/scan.log"
}
if [ $status -ne 0 ] && grep -q "^scan shift: FAIL" "$run_dir/scan.log" \
   && line 0 | grep -q "PASS$" && line 3 | grep -q "PASS$" \
   && line 1 | grep -q "measured none  FAIL$" \
   && line 2 | grep -q "measured $remaining .*FAIL$"; then
  echo "test-sim-scan: the cut chain and the shortened chain ($remaining flops) were detected"
else
  echo "test-sim-scan: the broken netlist was not detected as expected"
  exit 1
fi
