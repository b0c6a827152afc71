#!/bin/bash
# The resets test at every power-up time from 0 to 200 ns in steps of 2 ns
set -uo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/tb/power_up}
TEST=${TEST:-resets}

# Each power-up time shifts every later step of the test against both clocks,
# since clk_evt is not a multiple of clk. 200 ns brings the first phase back.
mkdir -p "$BUILD"
MBF_TB_BUILD=$BUILD bash tb/run.sh > "$BUILD/run.log" 2>&1
[ -x "$BUILD/Vmbf_tb" ] || { echo "FAIL: the testbench did not build (see $BUILD/run.log)"; exit 1; }

runs=0
failures=0
for ns in $(seq 0 2 200); do
  log=$BUILD/$TEST.$ns.log
  "$BUILD/Vmbf_tb" +test=$TEST +power_up_ns=$ns +period_ns=8 +verilator+error+limit+100 > "$log" 2>&1
  result=$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)
  runs=$((runs + 1))
  if [ "$result" != "BENCH PASS" ]; then
    echo "failed   power_up_ns=$ns: $(grep -m1 "%Error" "$log")"
    failures=$((failures + 1))
  fi
done

[ $runs -eq 101 ] || { echo "FAIL: $runs runs instead of 101"; exit 1; }
if [ $failures -eq 0 ]; then
  echo "power-up sweep of $TEST: PASS ($runs runs)"
else
  echo "power-up sweep of $TEST: FAIL ($failures of $runs runs, logs in $BUILD)"
fi
[ $failures -eq 0 ]
