#!/bin/bash
# Run one bench test on a copy of the RTL with a mutant applied
#   bash tests/mutants/run.sh MUTANT BENCH PLUSARGS..
# MUTANT names tests/mutants/MUTANT.patch, BENCH is mbf_tb, mbf_partition_tb
# or a bench of the project's own tests whose source list is
# tests/*/BENCH.f. Exits 0 when the test fails, that is when the mutant is
# caught. MUTANT_SOURCES names a folder with its own rtl/, tb/ and model/, such
# as the ECO's patched copy (build/eco), to which the mutant is applied instead.
set -u
cd "$(dirname "$0")/../.."

mutant=$1
bench=$2
shift 2
work=build/mutants/$mutant
patch_file=tests/mutants/$mutant.patch
sources=${MUTANT_SOURCES:-.}
[ -d "$sources/rtl" ] || { echo "$mutant: no $sources/rtl"; exit 2; }

# mutated copy of the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r "$sources/rtl" "$work/rtl"
patch -s -d "$work" -p1 < "$patch_file" || { echo "$mutant: the patch does not apply"; exit 2; }

# the bench's source list, with the RTL taken from the copy
list=$sources/tb/$bench.f
[ -f "$list" ] || list=$(ls tests/*/"$bench.f" 2>/dev/null | head -n 1)
[ -n "$list" ] && [ -f "$list" ] || { echo "$mutant: no source list for $bench"; exit 2; }
sed -e "s#^rtl/#$work/rtl/#" -e "s#^\(tb\|model\)/#$sources/\1/#" "$list" > "$work/$bench.f"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module "$bench" -j 4 -Mdir "$work/obj" -f "$work/$bench.f" > "$work/build.log" 2>&1
if [ ! -x "$work/obj/V$bench" ]; then
  grep -m 20 "%Error" "$work/build.log"
  echo "$mutant: build failed"
  exit 2
fi

"$work/obj/V$bench" +verilator+error+limit+100 "$@" > "$work/run.log" 2>&1
grep -m 3 "%Error" "$work/run.log"
result=$(grep -v "^- " "$work/run.log" | grep -v "^$" | tail -n 1)
if [ "$result" = "BENCH PASS" ]; then
  echo "$mutant $*: missed (BENCH PASS)"
  exit 1
fi
echo "$mutant $*: caught ($result)"
