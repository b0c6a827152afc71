#!/bin/bash
# Bad inputs for the flat timing and clock reports
set -uo pipefail
cd "$(dirname "$0")/../../.."

STA=${STA:-sta -no_splash -threads 4}
PNR_DIR=${PNR_DIR:-build/pnr}
SCRATCH=${SCRATCH:-build/flat/selftest}

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
failures=0

# $1 case, $2 script, $3 message that must open the failure, then the environment
expect_failure() {
  local name=$1 script=$2 message=$3
  shift 3
  env "$@" FLAT_DIR="$SCRATCH/$name" $STA -exit "$script" > "$SCRATCH/$name.log" 2>&1 </dev/null
  local status=$?
  local line
  line=$(grep -m1 "^FAIL $message" "$SCRATCH/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "caught   $name: $line"
  else
    echo "MISSED   $name: exit $status, no 'FAIL $message' (see $SCRATCH/$name.log)"
    failures=$((failures + 1))
  fi
}

# functional constraints with the fabric clock cut from 8 ns to 2 ns
mkdir -p "$SCRATCH/short_period"
cp constraints/mbf_top.common.sdc "$SCRATCH/short_period/"
sed 's/-name clk -period 8.0/-name clk -period 2.0/' constraints/mbf_top.func.sdc \
  > "$SCRATCH/short_period/mbf_top.func.sdc"
grep -q 'period 2.0' "$SCRATCH/short_period/mbf_top.func.sdc" \
  || { echo "FAIL: the clock period was not found in constraints/mbf_top.func.sdc"; exit 1; }
expect_failure short_period flow/flat_timing.tcl "flat timing: negative slack or no path" \
  MODE=func CORNER=slow PNR_DIR="$PNR_DIR" SDC="$SCRATCH/short_period/mbf_top.func.sdc"

# the partition's parasitics gone, from sign-off and from the flow
mkdir -p "$SCRATCH/no_spef/pnr/mbf_partition" "$SCRATCH/no_spef/signoff"
ln -s "$(realpath "$PNR_DIR/mbf_partition/8_final.v")" "$SCRATCH/no_spef/pnr/mbf_partition/8_final.v"
[ -e "$PNR_DIR/mbf_top" ] && ln -s "$(realpath "$PNR_DIR/mbf_top")" "$SCRATCH/no_spef/pnr/mbf_top"
expect_failure no_spef flow/clock_report.tcl "clock report: parasitics of mbf_partition" \
  CORNER=slow PNR_DIR="$SCRATCH/no_spef/pnr" SIGNOFF_DIR="$SCRATCH/no_spef/signoff"

[ $failures -eq 0 ] && echo "flat timing self-test: PASS" || echo "flat timing self-test: FAIL ($failures)"
[ $failures -eq 0 ]
