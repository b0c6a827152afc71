#!/bin/bash
# Bad inputs that the ECO's own checks must refuse
set -uo pipefail
cd "$(dirname "$0")/../../.."

: "${PNR:?PNR must give the place-and-route command and its options}"
ECO_DIR=${ECO_DIR:-build/eco}
SCRATCH=${SCRATCH:-build/checks/eco}
CASES=tests/cases/eco
PNR_DIR=${PNR_DIR:-build/pnr}
ROUTED=$ECO_DIR/pnr/mbf_top/7_eco.odb
START=$PNR_DIR/mbf_top/7_eco.odb

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
for file in "$ROUTED" "$START"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
failures=0

# $1 case, $2 message that must be in the log, $3 log; the case's status in $status
judge() {
  local name=$1 message=$2 log=$3
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "caught   $name: $(grep -m1 -o -- "$message.*" "$log" | cut -c1-160)"
  else
    echo "MISSED   $name: exit $status, no '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# a patch outside rtl/, tb/ and model/
make --no-print-directory eco-rtl ECO_DIR="$SCRATCH/rtl" ECO_PATCHES=$CASES/outside.patch \
  > "$SCRATCH/outside.log" 2>&1 </dev/null
status=$?
judge outside_patch "changes files outside rtl/, tb/ and model/" "$SCRATCH/outside.log"

# a taken spare without dont_touch; the changed database as it is must pass first
env ${PNR_ENV:-} FLOW_DIR=flow ODB=$ROUTED $PNR -exit $CASES/spare_free.tcl \
  > "$SCRATCH/spare_free.log" 2>&1 </dev/null
status=$?
if ! grep -q "^spares: .* spares taken" "$SCRATCH/spare_free.log"; then
  echo "MISSED   spare_free: the changed database did not pass the spares check first"
  failures=$((failures + 1))
else
  judge spare_free "spare_5_nand2_0 is not dont_touch" "$SCRATCH/spare_free.log"
fi

# a cell moved by a metal-only change, on the routed top before the change
mkdir -p "$SCRATCH/moved/logs" "$SCRATCH/moved/reports"
cp "$START" "$SCRATCH/moved/7_eco.odb"
env ${PNR_ENV:-} RESULTS="$SCRATCH/moved" ECO_CHANGE=$CASES/moved_cell.tcl $PNR -exit flow/eco_change.tcl \
  > "$SCRATCH/moved.log" 2>&1 </dev/null
status=$?
judge moved_cell "a metal-only change added, removed, moved or resized 1 cells: spare_3_buf_0" "$SCRATCH/moved.log"

[ $failures -eq 0 ] && echo "PASS: every bad input refused" || { echo "FAIL: $failures bad inputs passed"; exit 1; }
