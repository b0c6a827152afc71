#!/bin/bash
# Bad copies of the partition's placed database and settings for the floorplan check
set -uo pipefail
cd "$(dirname "$0")/../../.."

: "${PNR:?PNR must give the place-and-route command and its options}"
LEVEL=mbf_partition
PNR_DIR=${PNR_DIR:-build/pnr}
GOOD=$PNR_DIR/$LEVEL
SCRATCH=${SCRATCH:-build/checks/check_targets}
CASES=tests/cases/check_targets
CHECK=flow/check_targets.tcl

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
for file in 5_place.odb 2_scan.def; do
  [ -f $GOOD/$file ] || { echo "FAIL: $GOOD/$file is missing"; exit 1; }
done

failures=0

# $1 case, $2 check that must fail, then the environment of the check
expect_failure() {
  local name=$1 check=$2
  shift 2
  env DESIGN=$LEVEL "$@" $PNR -exit $CHECK > "$SCRATCH/$name.log" 2>&1 </dev/null
  local status=$?
  local line
  line=$(grep -m1 "^FAIL $check:" "$SCRATCH/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "caught   $name: $line"
  else
    echo "MISSED   $name: exit $status, no FAIL of $check (see $SCRATCH/$name.log)"
    failures=$((failures + 1))
  fi
}

# database cases
for name in bank_r0 pin_edge flop_off_chain wide_die test_pin_edge controller_far; do
  mkdir -p "$SCRATCH/$name"
  ln -s "$(realpath $GOOD/2_scan.def)" "$SCRATCH/$name/2_scan.def"
  SOURCE_DB=$GOOD/5_place.odb TARGET_DB=$SCRATCH/$name/5_place.odb \
    $PNR -exit $CASES/$name.tcl > "$SCRATCH/$name.make.log" 2>&1 </dev/null \
    || { echo "FAIL: $name could not be made (see $SCRATCH/$name.make.log)"; exit 1; }
done
expect_failure bank_r0 "macro orientation" RESULTS=$SCRATCH/bank_r0
expect_failure pin_edge "pin sides" RESULTS=$SCRATCH/pin_edge
expect_failure flop_off_chain "scan membership" RESULTS=$SCRATCH/flop_off_chain
expect_failure wide_die "outline" RESULTS=$SCRATCH/wide_die
expect_failure test_pin_edge "pin sides" RESULTS=$SCRATCH/test_pin_edge
expect_failure controller_far "test controller" RESULTS=$SCRATCH/controller_far

# settings cases
sed 's/^set routing_layers .*/set routing_layers Metal2-TopMetal2/' flow/settings/$LEVEL.tcl > "$SCRATCH/top_layer.tcl"
expect_failure top_layer "routing layers" RESULTS=$GOOD SETTINGS=$SCRATCH/top_layer.tcl
grep -v '^set macro_halo' flow/settings/$LEVEL.tcl > "$SCRATCH/no_halo.tcl"
expect_failure no_halo "halo" RESULTS=$GOOD SETTINGS=$SCRATCH/no_halo.tcl
sed 's/^set die_size .*/set die_size {1200.00 900.00}/' flow/settings/$LEVEL.tcl > "$SCRATCH/moved_outline.tcl"
expect_failure moved_outline "frozen outline" RESULTS=$GOOD SETTINGS=$SCRATCH/moved_outline.tcl

# pending list cases
grep -v '^floorplan\.mbf_partition\.utilization\s' tb/pending > "$SCRATCH/no_row.pending"
expect_failure no_row "utilization" RESULTS=$GOOD PENDING=$SCRATCH/no_row.pending
{ cat tb/pending; echo "floorplan.mbf_partition.halo    a row for an item that passes"; } > "$SCRATCH/passing_row.pending"
expect_failure passing_row "halo" RESULTS=$GOOD PENDING=$SCRATCH/passing_row.pending
{ cat tb/pending; echo "floorplan.mbf_partition.spacing    a row that names no item"; } > "$SCRATCH/stale_row.pending"
expect_failure stale_row "pending" RESULTS=$GOOD PENDING=$SCRATCH/stale_row.pending
{ cat tb/pending; echo "floorplan.mbf_partition.halo"; } > "$SCRATCH/bare_row.pending"
expect_failure bare_row "pending" RESULTS=$GOOD PENDING=$SCRATCH/bare_row.pending
expect_failure no_pending "pending" RESULTS=$GOOD PENDING=$SCRATCH/missing.pending

# no database at all
mkdir -p "$SCRATCH/empty"
expect_failure empty "database" RESULTS=$SCRATCH/empty

# top cases
TOP=mbf_top
GOOD_TOP=$PNR_DIR/$TOP
for file in 5_place.odb 2_scan.def; do
  [ -f $GOOD_TOP/$file ] || { echo "FAIL: $GOOD_TOP/$file is missing"; exit 1; }
done
for name in pin_swap controller_far wide_channel old_outline margin_cell open_margin; do
  mkdir -p "$SCRATCH/top_$name"
  ln -s "$(realpath $GOOD_TOP/2_scan.def)" "$SCRATCH/top_$name/2_scan.def"
  SOURCE_DB=$GOOD_TOP/5_place.odb TARGET_DB=$SCRATCH/top_$name/5_place.odb \
    $PNR -exit $CASES/$name.tcl > "$SCRATCH/top_$name.make.log" 2>&1 </dev/null \
    || { echo "FAIL: top_$name could not be made (see $SCRATCH/top_$name.make.log)"; exit 1; }
done
expect_failure top_pin_swap "pin order" DESIGN=$TOP RESULTS=$SCRATCH/top_pin_swap
expect_failure top_controller_far "test controller" DESIGN=$TOP RESULTS=$SCRATCH/top_controller_far
expect_failure top_wide_channel "channels" DESIGN=$TOP RESULTS=$SCRATCH/top_wide_channel
expect_failure top_old_outline "outline" DESIGN=$TOP RESULTS=$SCRATCH/top_old_outline
expect_failure top_margin_cell "margins" DESIGN=$TOP RESULTS=$SCRATCH/top_margin_cell
expect_failure top_open_margin "margins" DESIGN=$TOP RESULTS=$SCRATCH/top_open_margin
grep -v '^west' flow/top_pin_order.txt > "$SCRATCH/no_west.txt"
expect_failure top_no_west "pin order" DESIGN=$TOP RESULTS=$GOOD_TOP PIN_ORDER=$SCRATCH/no_west.txt

# the good databases
for level in $LEVEL $TOP; do
  if DESIGN=$level RESULTS=$PNR_DIR/$level $PNR -exit $CHECK > "$SCRATCH/good_$level.log" 2>&1 </dev/null; then
    echo "passed   good $level: $(grep -c '^PASS' "$SCRATCH/good_$level.log") checks, $(grep -c '^OPEN' "$SCRATCH/good_$level.log") open"
  else
    echo "FAILED   good $level: $(grep '^FAIL' "$SCRATCH/good_$level.log" | head -3)"
    failures=$((failures + 1))
  fi
done

[ $failures -eq 0 ] && echo "check_targets self-test: PASS" || echo "check_targets self-test: FAIL ($failures)"
[ $failures -eq 0 ]
