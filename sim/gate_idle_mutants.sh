#!/usr/bin/env bash
# ============================================================================
# gate_idle_mutants.sh  -  the gate idle check on three clock gate mutants
# ============================================================================
# Usage: gate_idle_mutants.sh OUT_DIR
set -uo pipefail

out_dir=$1
passed=0
failed=0

mutant() {
  local number=$1 file=$2 expression=$3 clock=$4
  local folder=$out_dir/mutant-$number
  local changed others

  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  sed -i "$expression" "$folder/rtl/$file"
  changed=$(diff "rtl/$file" "$folder/rtl/$file" | grep -c '^<')
  if [ "$changed" -ne 1 ]; then
    echo "test gate idle: mutant $number failed, the sed changed $changed lines of $file, expected one"
    failed=$((failed + 1))
    return
  fi

  if sim/gate_idle.sh "$folder/rtl" "$folder/run" > "$folder/check.log" 2>&1; then
    echo "test gate idle: mutant $number failed, the check passes on it ($folder/check.log)"
    failed=$((failed + 1))
    return
  fi
  if ! grep -q " passed, [1-9][0-9]* failed$" "$folder/check.log" \
     || grep -q "failed, exit status\|failed, the bench failed\|gate idle: FAIL" "$folder/check.log"; then
    echo "test gate idle: mutant $number failed, the check did not run through ($folder/check.log)"
    tail -5 "$folder/check.log"
    failed=$((failed + 1))
    return
  fi
  others=$(cat "$folder"/run/runs/*.log | grep "^GATE FAIL" | grep -v "^GATE FAIL $clock:" | head -3)
  if ! grep -q "^GATE FAIL $clock:" "$folder"/run/runs/*.log || [ -n "$others" ]; then
    echo "test gate idle: mutant $number failed, expected $clock alone to toggle"
    echo "$others" | sed 's/^/  /'
    failed=$((failed + 1))
    return
  fi
  echo "test gate idle: mutant $number caught, $clock toggles in" \
       "$(grep -l "^GATE FAIL $clock" "$folder"/run/runs/*.log | wc -l) runs"
  passed=$((passed + 1))
}

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each sed must replace exactly one line of its file, and the check must then
# fail with the bench passing and only the named clock toggling.
# 12 holds slice 3's result stage valid in the merge, so merge busy stays 1.
# 22 inverts the second term of slice 0's enable. The gate module serves all
# seven gates, so the copy sets the inversion at time zero only in the
# instance of that name. Verilator fails on %m inside the enable expression.
# 29 holds merge busy at 1 in the merge gate's activity term.
mutant 12 dtu_top_merge.sv 's/\(= entry_valid | result_valid\[s\]\);/\1 | (s == 3);/' dut.merge_clk
mutant 22 dtu_top_gating.sv 's/^\(  logic active_prev;\)$/\1\n  bit invert_prev;\n  initial invert_prev = $sformatf("%m") == "dtu_tb.dut.gen_slice_gate[0].u_gate";/; s/\(enable *<= active | \)active_prev;/\1(active_prev ^ invert_prev);/' dut.u_slice0.clk
mutant 29 dtu_top.sv "/assign merge_active/s/| merge_busy |/| 1'b1 |/" dut.merge_clk

echo "test gate idle: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
