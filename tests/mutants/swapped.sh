#!/bin/bash
# Bad inputs for the SWAPPED checks of the top-level testbench and their guards
#   bash tests/mutants/swapped.sh [NAME..]
# Each patch must apply to rtl/ exactly and fail the named run with the named
# check's message. A second run of one bad input reuses its build.
set -u
cd "$(dirname "$0")/../.."
total_start=$(date +%s.%N)

# bad input (tests/mutants/mbf_top_check_NAME.patch), run, message of the
# check that must fire
cases=(
  "swapped_frozen|+test=datapath|SWAPPED and ACTIVE_EVENT disagree"
  "swapped_same_event|+test=datapath|expected SWAPPED 1 and TRIG_IGNORED 0"
  "swapped_no_clear|+test=datapath|after a write of 1 to SWAPPED, expected SWAPPED 0"
  "swapped_no_clear|+test=ahb|STATUS after clearing SWAPPED"
  "swapped_no_clear|+test=ahb|STATUS after a byte write of 1 to TRIG_IGNORED"
  "swapped_ignored_clear|+test=ahb|STATUS after a halfword write of 1 to SWAPPED"
  "swapped_lanes|+test=ahb|STATUS after byte and halfword writes to STATUS without lane 0"
  "swapped_frozen|+test=triggers|STATUS after a write of 1 to SWAPPED -1 cycles from the swap_now cycle"
  "swapped_clear_wins|+test=triggers|STATUS after a write of 1 to SWAPPED 0 cycles from the swap_now cycle"
  "swapped_late|+test=triggers|STATUS after a write of 1 to SWAPPED 1 cycles from the swap_now cycle"
  "swapped_no_reset|+test=resets|in the first read after a fabric reset, expected SWAPPED 0"
  "swapped_event_reset|+test=resets|in the first read after the release of rst_evt_n, expected SWAPPED 1"
  "swapped_test_begin|+test=mbist_mission|after a swap in the cycle in which a test took the banks"
  "guard_swap_cycle_stall|+test=triggers|no write of 1 to SWAPPED had its data phase 1 cycles from the swap_now cycle"
  "guard_swap_wait_stall|+test=mbist_mission|not in the swap_now cycle"
  "guard_ready_toggle|+test=handshake|rst_n alone: SWAPPED was not set when the reset came"
)

mkdir -p build/mutants
failed=0
built=" "
for entry in "${cases[@]}"; do
  IFS='|' read -r name plusargs message <<< "$entry"
  mutant=mbf_top_check_$name
  [ $# -eq 0 ] || [[ " $* " == *" $name "* ]] || continue
  work=build/mutants/$mutant
  log=$work/run.log
  if [[ "$built" != *" $mutant "* ]]; then
    if ! patch --dry-run -s -p1 --fuzz=0 < "tests/mutants/$mutant.patch" > /dev/null 2>&1; then
      echo "$name $plusargs: the patch does not apply to rtl/ exactly"
      failed=1
      continue
    fi
    mkdir -p "$work"
    bash tests/mutants/run.sh "$mutant" mbf_tb $plusargs +period_ns=8 > "$work.out" 2>&1
    status=$?
    built="$built$mutant "
  elif [ ! -x "$work/obj/Vmbf_tb" ]; then
    echo "$name $plusargs: no build"
    failed=1
    continue
  else
    log=$work/run_${plusargs#+test=}.log
    "$work/obj/Vmbf_tb" +verilator+error+limit+100 $plusargs +period_ns=8 > "$log" 2>&1
    status=1
    [ "$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)" = "BENCH PASS" ] || status=0
  fi
  if [ $status -eq 2 ]; then
    echo "$name $plusargs: not run: $(tail -n 1 "$work.out")"
    failed=1
  elif [ $status -ne 0 ]; then
    echo "$name $plusargs: missed"
    failed=1
  elif fired=$(grep -m 1 -F -- "$message" "$log"); then
    echo "$name $plusargs: caught by: ${fired#*%Error: }"
  else
    echo "$name $plusargs: failed, but not by '$message'; first errors:"
    grep -m 3 "%Error" "$log"
    failed=1
  fi
done
total_end=$(date +%s.%N)
printf "total run time %.0f s\n" "$(echo "$total_end - $total_start" | bc)"
exit $failed
