#!/bin/bash
# Build the testbench once in Verilator and run every test
set -u
cd "$(dirname "$0")/.."

tests="workload swap triggers resets ahb fine ends delays fullscale"
extra=${MBF_TB_PLUSARGS:-}
build=${MBF_TB_BUILD:-build/tb/verilator}
mkdir -p "$build"
rm -f "$build/Vmbf_tb"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module mbf_tb -j 4 -Mdir "$build" -f tb/mbf_tb.f > "$build/build.log" 2>&1
if [ ! -x "$build/Vmbf_tb" ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "build failed"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for test in $tests; do
  start=$(date +%s.%N)
  "$build/Vmbf_tb" +test=$test +verilator+error+limit+100 $extra +period_ns=8 > "$build/$test.log" 2>&1
  end=$(date +%s.%N)
  result=$(grep -v "^- " "$build/$test.log" | grep -v "^$" | tail -n 1)
  [ "$result" = "BENCH PASS" ] || { result="BENCH FAIL"; failed=1; }
  printf "%-10s %-10s %6.2f s\n" "$test" "$result" "$(echo "$end - $start" | bc)"
  grep "^FIGURE" "$build/$test.log" | sed 's/^/           /'
done
total_end=$(date +%s.%N)
printf "total run time %.2f s\n" "$(echo "$total_end - $total_start" | bc)"
exit $failed
