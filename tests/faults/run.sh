#!/bin/bash
# Memory test against one fault a run in the macro models
#   bash tests/faults/run.sh full|short|selftest
set -u
cd "$(dirname "$0")/../.."

mode=${1:-short}
rotation=${FAULT_ROTATION:-0}
classes="stuck0 stuck1 rise fall alias bit_coupling word_coupling mask parity_coupling"
missed_by_design=parity_coupling
work=build/faults/$mode
files=tests/faults/mbf_fault_tb.f
total_start=$(date +%s.%N)

case $mode in
  full | short | selftest) ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

rm -rf "$work"
mkdir -p "$work/logs"

# The self-test runs the short form on a copy of the RTL whose controller
# skips a March element, and passes only if the bench then reports a miss.
# FAULT_PATCH runs any mode on a copy with that patch, such as a mutant of
# the sign-off draws.
patch_file=${FAULT_PATCH:-}
[ "$mode" = selftest ] && patch_file=tests/faults/skip_element.patch
if [ -n "$patch_file" ]; then
  cp -r rtl "$work/rtl"
  patch -s -d "$work" -p1 < "$patch_file" || { echo "$mode: the patch $patch_file does not apply"; exit 1; }
  sed "s#^rtl/#$work/rtl/#" "$files" > "$work/mbf_fault_tb.f"
  files=$work/mbf_fault_tb.f
fi

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module mbf_fault_tb -j 4 -Mdir "$work/obj" -f "$files" > "$work/build.log" 2>&1
if [ ! -x "$work/obj/Vmbf_fault_tb" ]; then
  grep -m 20 "%Error" "$work/build.log"
  echo "build failed"
  exit 1
fi
build_end=$(date +%s.%N)

# Fault sites vary with the macro index m. Odd multipliers step the bit
# parity with m, and every class sees address and bit 0 and their maximum
# somewhere in the full run.
fault_args() {
  local class=$1 m=$2
  local address bit aggressor victim side low high flip triggers effects
  case $class in
    stuck0)
      echo "+address=$(( (67 * m) % 256 )) +bit=$(( (23 * m) % 64 ))" ;;
    stuck1)
      echo "+address=$(( 255 - (67 * m) % 256 )) +bit=$(( 63 - (23 * m) % 64 ))" ;;
    rise)
      echo "+address=$(( (67 * m + 101) % 256 )) +bit=$(( (23 * m + 17) % 64 ))" ;;
    fall)
      echo "+address=$(( (67 * m + 163) % 256 )) +bit=$(( (23 * m + 42) % 64 ))" ;;
    alias)
      # the two addresses differ in one address bit, the lower one written first on even m
      address=$(( (37 * m + 11) % 256 ))
      flip=$(( 1 << ((m / 2) % 8) ))
      low=$(( address & ~flip ))
      high=$(( address | flip ))
      if [ $((m % 2)) -eq 0 ]; then
        echo "+aggressor_address=$low +address=$high"
      else
        echo "+aggressor_address=$high +address=$low"
      fi ;;
    bit_coupling)
      address=$(( (67 * m + 29) % 256 ))
      aggressor=$(( (23 * m + 7) % 62 + 1 ))
      side=$(( (m / 8) % 2 == 0 ? 1 : -1 ))
      triggers=(rise rise fall fall)
      effects=(1 0 0 1)
      echo "+address=$address +aggressor_bit=$aggressor +bit=$(( aggressor + side ))" \
        "+trigger=${triggers[(m / 2) % 4]} +effect=${effects[(m / 2) % 4]}" ;;
    word_coupling)
      low=$(( (53 * m + 3) % 256 ))
      high=$(( (low + 1 + (29 * m) % 254) % 256 ))
      bit=$(( (23 * m + 11) % 64 ))
      triggers=(rise fall rise rise fall fall)
      effects=(invert invert 0 1 0 1)
      if [ $((m % 2)) -eq 0 ]; then
        aggressor=$(( low < high ? low : high ))
        victim=$(( low < high ? high : low ))
      else
        aggressor=$(( low < high ? high : low ))
        victim=$(( low < high ? low : high ))
      fi
      echo "+aggressor_address=$aggressor +address=$victim +bit=$bit" \
        "+trigger=${triggers[(m / 2) % 6]} +effect=${effects[(m / 2) % 6]}" ;;
    mask)
      echo "+bit=$(( (23 * m + 3) % 64 ))" ;;
    parity_coupling)
      # the victim follows the aggressor, the only coupling of these bits that
      # the test's data never shows
      address=$(( (67 * m + 47) % 256 ))
      aggressor=$(( (23 * m + 9) % 60 + 2 ))
      side=$(( (m / 2) % 2 == 0 ? 2 : -2 ))
      if [ $((m % 2)) -eq 0 ]; then
        echo "+address=$address +aggressor_bit=$aggressor +bit=$(( aggressor + side )) +trigger=rise +effect=1"
      else
        echo "+address=$address +aggressor_bit=$aggressor +bit=$(( aggressor + side )) +trigger=fall +effect=0"
      fi ;;
  esac
}

# run list: the control, then every class into every macro, or one macro a class
{
  echo "none 0 +fault=none"
  index=0
  for class in $classes; do
    if [ "$mode" = full ]; then
      for m in $(seq 0 19); do
        echo "$class $m +fault=$class +macro=$m $(fault_args "$class" "$m")"
      done
    else
      m=$(( (9 * index + rotation) % 20 ))
      echo "$class $m +fault=$class +macro=$m $(fault_args "$class" "$m")"
    fi
    index=$((index + 1))
  done
} > "$work/runs"

run_one() {
  local work=$1 class=$2 macro=$3
  shift 3
  "$work/obj/Vmbf_fault_tb" +verilator+error+limit+100 "$@" > "$work/logs/$class-$macro.log" 2>&1
}
export -f run_one
xargs -P 4 -L 1 bash -c 'run_one "$0" "$@"' "$work" < "$work/runs"
runs_end=$(date +%s.%N)

# outcomes: x caught, . missed, ! wrong (another macro, a record other than the
# reference's, or no verdict)
declare -A mark
failed=0
misses=0
notes=()
while read -r class macro args; do
  log=$work/logs/$class-$macro.log
  outcome=$(sed -n 's/^OUTCOME //p' "$log" | tail -n 1)
  verdict=$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)
  # an assertion of the RTL, such as the BIST window, fails the run too
  grep -q "%Error" "$log" && verdict="error"
  case $outcome in
    caught) mark[$class,$macro]=x ;;
    missed | clean) mark[$class,$macro]=. ;;
    *) mark[$class,$macro]='!' ;;
  esac
  if [ "$class" != none ] && [ "$class" != "$missed_by_design" ] && [ "$outcome" != caught ]; then
    misses=$((misses + 1))
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    [ "$outcome" = caught ] || [ "$outcome" = clean ] && mark[$class,$macro]='!'
    failed=1
    notes+=("$class into macro $macro: ${outcome:-no outcome} ($args)")
    while read -r line; do notes+=("    $line"); done < <(grep -m 2 "%Error" "$log")
  elif [ "$class" = "$missed_by_design" ] && [ "$outcome" = caught ]; then
    notes+=("$class into macro $macro was caught, which the algorithm is not expected to do ($args)")
  fi
done < "$work/runs"

printf "%-16s" "class"
for m in $(seq 0 19); do printf "%3d" "$m"; done
printf "  caught\n"
for class in none $classes; do
  printf "%-16s" "$class"
  count=0
  runs=0
  for m in $(seq 0 19); do
    value=${mark[$class,$m]:-}
    printf "%3s" "${value:- }"
    [ -n "$value" ] && runs=$((runs + 1))
    [ "$value" = x ] && count=$((count + 1))
  done
  if [ "$class" = none ]; then
    [ "${mark[none,0]}" = . ] && printf "  clean (control)\n" || printf "  failed (control)\n"
    continue
  fi
  printf "  %d of %d" "$count" "$runs"
  [ "$class" = "$missed_by_design" ] && printf " (missed by the algorithm)"
  printf "\n"
done
for note in "${notes[@]}"; do echo "$note"; done

total_end=$(date +%s.%N)
printf "build %.1f s, %d runs %.1f s, total %.1f s\n" "$(echo "$build_end - $total_start" | bc)" \
  "$(wc -l < "$work/runs")" "$(echo "$runs_end - $build_end" | bc)" "$(echo "$total_end - $total_start" | bc)"

if [ "$mode" = selftest ]; then
  # the control must stay clean, so that the misses come from the faults
  if [ "${mark[none,0]}" = . ] && [ "$misses" -gt 0 ]; then
    echo "selftest: $misses runs of detectable faults not caught with the element skipped, as required"
    exit 0
  fi
  echo "selftest: the bench does not fail on the controller with the element skipped"
  exit 1
fi
[ "$failed" -eq 0 ] && echo "FAULT BENCH PASS" || echo "FAULT BENCH FAIL"
exit $failed
