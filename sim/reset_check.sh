#!/usr/bin/env bash
# ============================================================================
# reset_check.sh  -  four-state reset simulation of the dtu_top RTL
# ============================================================================
# Usage: reset_check.sh RTL_DIR RUN_DIR
# Icarus cannot elaborate some loops of the RTL, so Yosys (read_slang)
# first writes the design as plain Verilog.
set -euo pipefail

rtl_dir=$1
run_dir=$2
gates=${SIM_GATES:-build/sim/cells/icg_models.v}
started=$(date +%s)

fail() {
  echo "reset check: FAIL, $*"
  exit 1
}

[ -s "$gates" ] || fail "$gates is missing"
mkdir -p "$run_dir"
sources=("$rtl_dir/dtu_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = dtu_pkg.sv ] || sources+=("$file")
done

# ----------------------------------------------------------------------------
# Plain Verilog
# ----------------------------------------------------------------------------
# The memories, the sensor and the clock gate cell stay black boxes here, and
# Icarus takes their own models. Only proc and opt_clean run, so no logic is
# simplified. The hierarchy is kept because Icarus takes minutes to compile
# the flat design.
yosys -q -l "$run_dir/convert.log" -p "
  read_verilog -lib $gates
  read_slang -j 1 --best-effort-hierarchy --top dtu_top --blackboxed-module thermal_droop_sensor \
    --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_128x64 \
    ${sources[*]} views/fakeram_256x128.sv views/fakeram7_128x64.sv
  proc
  opt_clean
  write_verilog -noattr $run_dir/dtu_top_rtl.v
" > /dev/null 2>&1 || { tail -20 "$run_dir/convert.log"; fail "the RTL did not convert"; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$run_dir/reset.vvp" -s reset_tb "$run_dir/dtu_top_rtl.v" \
  views/fakeram_256x128.sv views/fakeram7_128x64.sv tb/dtu_tb_pkg.sv tb/thermal_droop_sensor.sv \
  "$gates" sim/reset_tb.sv > "$run_dir/compile.log" 2>&1 \
  || { tail -20 "$run_dir/compile.log"; fail "the testbench did not compile"; }

status=0
vvp -n "$run_dir/reset.vvp" > "$run_dir/reset.log" 2>&1 || status=$?
grep "^reset check" "$run_dir/reset.log" || true
grep -q "^reset check: PASS" "$run_dir/reset.log" || status=1
echo "reset check: took $(( $(date +%s) - started )) s"
exit $status
