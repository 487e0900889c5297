#!/usr/bin/env bash
# ============================================================================
# bench_bad.sh  -  bench reset rule on RTL with HRESP high in reset
# ============================================================================
# ahb_hresp loses its gate by hresetn and gains a term that is high while
# hresetn is low, so the sign-off run ahb_reset must fail on the bench's AHB
# reset rule and on nothing else.
set -uo pipefail

run_dir=${SIM_DIR:-build/sim}/tests/bench
file=dtu_top_ahb.sv
expression='s/^\(  assign ahb_hresp *= \)hresetn & (error_first | error_second);/\1error_first | error_second | !hresetn;/'

rm -rf "$run_dir"
mkdir -p "$run_dir"
cp -r rtl "$run_dir/rtl"
sed -i "$expression" "$run_dir/rtl/$file"
changed=$(diff "rtl/$file" "$run_dir/rtl/$file" | grep -c '^<')
if [ "$changed" -ne 1 ]; then
  echo "test-bench: the sed changed $changed lines of $file, expected one"
  exit 1
fi

sim/bench_cases.sh "$run_dir/rtl" "$run_dir/run" ahb_reset > "$run_dir/bench.log" 2>&1
status=$?
log=$run_dir/run/runs/test=ahb_reset.log
grep "^bench cases:" "$run_dir/bench.log"

others=$(grep "BENCH FAIL \[" "$log" 2>/dev/null | grep -v "ahb_hresp 1 (ERROR) at an hclk edge" | head -3)
if [ $status -ne 0 ] && grep -q "ahb_hresp 1 (ERROR) at an hclk edge with hresetn low" "$log" \
   && [ -z "$others" ]; then
  echo "test-bench: HRESP high in reset was detected"
else
  echo "test-bench: HRESP high in reset was not detected alone"
  echo "$others" | sed 's/^/  /'
  exit 1
fi
