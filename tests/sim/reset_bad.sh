#!/usr/bin/env bash
# ============================================================================
# reset_bad.sh  -  four-state reset check on RTL with a reset removed
# ============================================================================
# The AHB error flag loses its reset, so HRESP is unknown while hresetn is
# low and the check must fail on it.
set -uo pipefail

run_dir=${SIM_DIR:-build/sim}/tests/reset
mkdir -p "$run_dir"

python3 tests/sim/bad_inputs.py reset --rtl rtl --out "$run_dir/rtl" --file dtu_top_ahb.sv \
  --register error_first --reset hresetn \
  || { echo "test-sim-reset: the bad RTL was not written"; exit 1; }

sim/reset_check.sh "$run_dir/rtl" "$run_dir/run" > "$run_dir/reset.log" 2>&1
status=$?
grep -E "FAIL|^reset check:" "$run_dir/reset.log"

if [ $status -ne 0 ] && grep -q "^reset check: FAIL" "$run_dir/reset.log" \
   && grep -qE "^reset check +ahb_hresp .*FAIL$" "$run_dir/reset.log"; then
  echo "test-sim-reset: the missing reset was detected"
else
  echo "test-sim-reset: the missing reset was not detected"
  exit 1
fi
