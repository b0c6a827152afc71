#!/bin/bash
# Handshake placements of the 143 MHz grade
#   bash tests/grade/run.sh handshake|selftest|placement
set -u
cd "$(dirname "$0")/../.."

mode=${1:-handshake}
work=build/grade
mkdir -p "$work"
total_start=$(date +%s.%N)
failed=0

verdict() {
  local log=$1
  if [ "$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" "$log"; then
    echo "BENCH PASS"
  else
    echo "BENCH FAIL"
  fi
}

build() {
  local top=$1 list=$2 dir=$3
  mkdir -p "$dir"
  rm -f "$dir/V$top"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module "$top" -j 4 -Mdir "$dir" -f "$list" > "$dir/build.log" 2>&1
  if [ ! -x "$dir/V$top" ]; then
    grep -m 20 "%Error" "$dir/build.log"
    echo "$top: build failed"
    exit 1
  fi
}

case $mode in
  handshake)
    build mbf_grade_handshake_tb tests/grade/mbf_grade_handshake_tb.f "$work/handshake"
    for period in 7 8; do
      log=$work/handshake/handshake-$period.log
      start=$(date +%s.%N)
      "$work/handshake/Vmbf_grade_handshake_tb" +verilator+error+limit+100 +period_ns=$period > "$log" 2>&1
      end=$(date +%s.%N)
      result=$(verdict "$log")
      [ "$result" = "BENCH PASS" ] || failed=1
      printf "%-26s %-10s %6.2f s\n" "grade_handshake-$period" "$result" "$(echo "$end - $start" | bc)"
      grep "^step .* offset" "$log" | sed 's/^/  /'
    done
    ;;

  selftest)
    # Bad inputs: the top-level testbench's repeat of 32 clk_evt periods at
    # 7.0 ns, then ready flags of the RTL wrong at one placement each. Each
    # must fail with the named check's message.
    build mbf_grade_handshake_tb tests/grade/mbf_grade_handshake_tb.f "$work/handshake"
    cases=(
      "bench_repeat_32|+repeat_edges=32|meets the clocks at phase"
      "ready_flag_early||after a second trigger -1 clk_evt edges from the return (swapped)"
      "ready_flag_at_return||after a second trigger 0 clk_evt edges from the return (swapped)"
      "ready_flag_late||after a second trigger 1 clk_evt edges from the return (ignored)"
    )
    for entry in "${cases[@]}"; do
      IFS='|' read -r name plusargs message <<< "$entry"
      if [ -n "$plusargs" ]; then
        log=$work/handshake/$name.log
        "$work/handshake/Vmbf_grade_handshake_tb" +verilator+error+limit+100 +period_ns=7 $plusargs > "$log" 2>&1
        status=1
        [ "$(verdict "$log")" = "BENCH PASS" ] || status=0
      else
        mutant=mbf_top_check_$name
        log=build/mutants/$mutant/run.log
        bash tests/mutants/run.sh "$mutant" mbf_grade_handshake_tb +period_ns=7 > "$work/$mutant.out" 2>&1
        status=$?
      fi
      if [ $status -ne 0 ]; then
        echo "$name: missed or not run"
        failed=1
      elif fired=$(grep -m 1 -F -- "$message" "$log"); then
        echo "$name: caught by: ${fired#*%Error: }"
      else
        echo "$name: failed, but not by '$message'; first errors:"
        grep -m 3 "%Error" "$log"
        failed=1
      fi
    done
    ;;

  placement)
    # The top-level testbench with the observer bound inside it, at both
    # grades: where its triggers and resets fall in the handshake.
    sed '$d' tb/mbf_tb.f > "$work/mbf_tb_observer.f"
    printf '%s\n' tests/grade/mbf_handshake_observer.sv tb/mbf_tb.sv tests/grade/mbf_tb_observer.sv \
      >> "$work/mbf_tb_observer.f"
    build mbf_tb "$work/mbf_tb_observer.f" "$work/placement"
    for test in triggers resets reset_sweep handshake; do
      for period in 8 7; do
        log=$work/placement/$test-$period.log
        "$work/placement/Vmbf_tb" +verilator+error+limit+100 +test=$test +period_ns=$period > "$log" 2>&1
        result=$(verdict "$log")
        [ "$result" = "BENCH PASS" ] || failed=1
        printf "%-26s %-10s before %3d, at %3d, after %3d; resets %3d\n" "$test-$period" "$result" \
          "$(grep -c "edge before the return" "$log")" "$(grep -c ": at the return" "$log")" \
          "$(grep -c "edge after the return" "$log")" "$(grep -c "^OBSERVE rst" "$log")"
      done
    done
    ;;

  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

total_end=$(date +%s.%N)
printf "total run time %.2f s\n" "$(echo "$total_end - $total_start" | bc)"
exit $failed
