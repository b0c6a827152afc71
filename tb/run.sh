#!/bin/bash
# Build the testbench once in Verilator and run every test
set -u
cd "$(dirname "$0")/.."

# the top's sign-off runs, then the ones that only this script adds
tests="workload datapath triggers resets ahb ends handshake"
tests="$tests mbist mbist_mission mbist_reset"
tests="$tests reset_sweep"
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
run() {
  local name=$1
  shift
  local start end result
  start=$(date +%s.%N)
  "$build/Vmbf_tb" +verilator+error+limit+100 $extra "$@" > "$build/$name.log" 2>&1
  end=$(date +%s.%N)
  result=$(grep -v "^- " "$build/$name.log" | grep -v "^$" | tail -n 1)
  # the bench's own verdict leaves out the assertions of the RTL
  if [ "$result" != "BENCH PASS" ] || grep -q "^\[.*%Error" "$build/$name.log"; then
    result="BENCH FAIL"
    failed=1
  fi
  printf "%-26s %-10s %6.2f s\n" "$name" "$result" "$(echo "$end - $start" | bc)"
  grep "^FIGURE" "$build/$name.log" | sed 's/^/                 /'
}

total_start=$(date +%s.%N)
mode=${1:-all}
case $mode in
  all)
    for test in $tests; do
      run "$test" +test=$test +period_ns=8
    done
    ;;
  boundary)
    ;;
  sweep)
    # resets against triggers from the 143 MHz grade's clk to the ratio limit
    for period in 7 8 10 12 14 16 18 20 22 24 25; do
      run "resets-$period" +test=resets +period_ns=$period
      run "reset_sweep-$period" +test=reset_sweep +period_ns=$period
    done
    ;;
  sweep-full)
    period=7.00
    while [ "$(echo "$period <= 25" | bc)" = 1 ]; do
      run "resets-$period" +test=resets +period_ns=$period
      run "reset_sweep-$period" +test=reset_sweep +period_ns=$period +sweep_phases=8
      run "handshake-$period" +test=handshake +period_ns=$period
      period=$(printf "%.2f" "$(echo "$period + 0.25" | bc)")
    done
    ;;
  *)
    echo "unknown mode $mode"
    exit 1
    ;;
esac

# The event interface needs a clk_evt period of at least two clk periods, so
# the handshake also runs at that ratio from either side.
if [ "$mode" = all ] || [ "$mode" = boundary ]; then
  run handshake-slow-clk +test=handshake +period_ns=25
  run handshake-fast-evt +test=handshake +period_ns=8 +evt_period_ns=16
fi
if [ "$mode" = all ]; then
  run swap_event_reset-slow-clk +test=swap_event_reset +period_ns=25
fi
total_end=$(date +%s.%N)
printf "total run time %.2f s\n" "$(echo "$total_end - $total_start" | bc)"
exit $failed
