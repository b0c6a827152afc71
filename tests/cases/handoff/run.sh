#!/bin/bash
# Bad inputs for the hand-off of the partition
set -uo pipefail
cd "$(dirname "$0")/../../.."

PNR_DIR=${PNR_DIR:-build/pnr}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff}
SCRATCH=${SCRATCH:-build/handoff-selftest}
HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
ARRIVALS=${ARRIVALS:-build/handoff-work/mbf_partition/arrival}
LEVEL=mbf_partition
signed=$(realpath "$SIGNOFF_DIR/$LEVEL")

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH/netlists"
failures=0

# The helper only copies the netlists, so stand-ins serve.
echo "module $LEVEL; endmodule" > "$SCRATCH/netlists/$LEVEL.v"
echo "module $LEVEL (VDD, VSS); endmodule" > "$SCRATCH/netlists/$LEVEL.pg.v"

# a sign-off folder of links to the real one, $1 case
signoff_copy() {
  mkdir -p "$SCRATCH/$1/signoff/$LEVEL/parasitics"
  ln -s "$signed/report.json" "$SCRATCH/$1/signoff/$LEVEL/report.json"
  for spef in "$signed"/parasitics/*.spef; do
    ln -s "$spef" "$SCRATCH/$1/signoff/$LEVEL/parasitics/"
  done
}

# $1 case, $2 expected exit, $3 message, then options that replace the defaults
run_case() {
  local name=$1 expected=$2 message=$3
  shift 3
  local -A option=(
    [layout]=$PNR_DIR/$LEVEL [views]=$PNR_DIR/$LEVEL/views [netlists]=$SCRATCH/netlists
    [signoff]=$SCRATCH/$name/signoff/$LEVEL [config]=signoff/$LEVEL.toml [arrivals]=$ARRIVALS)
  for pair in "$@"; do option[${pair%%=*}]=${pair#*=}; done
  local words=()
  for key in "${!option[@]}"; do words+=("--$key" "${option[$key]}"); done
  python3 flow/handoff.py level $LEVEL --out "$SCRATCH/$name/out" "${words[@]}" > "$SCRATCH/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ] && grep -q "$message" "$SCRATCH/$name.log"; then
    echo "as expected  $name: $(head -1 "$SCRATCH/$name.log")"
  else
    echo "WRONG        $name: exit $status, wanted $expected and '$message' (see $SCRATCH/$name.log)"
    failures=$((failures + 1))
  fi
}

# the real inputs
signoff_copy good
run_case good 0 "hand-off in"

# one corner's parasitics gone
signoff_copy no_spef
rm "$SCRATCH/no_spef/signoff/$LEVEL/parasitics/fast_1p32V_m40C.spef"
run_case no_spef 1 "missing file: .*fast_1p32V_m40C.spef"

# the drop check gone from the report
signoff_copy no_ir
rm "$SCRATCH/no_ir/signoff/$LEVEL/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["ir"]; json.dump(r, open(sys.argv[2], "w"))' \
  "$signed/report.json" "$SCRATCH/no_ir/signoff/$LEVEL/report.json"
run_case no_ir 1 "report has no checks.ir"

# a run that failed
signoff_copy failed
rm "$SCRATCH/failed/signoff/$LEVEL/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["verdict"] = "FAIL"; json.dump(r, open(sys.argv[2], "w"))' \
  "$signed/report.json" "$SCRATCH/failed/signoff/$LEVEL/report.json"
run_case failed 1 "verdict FAIL"

# a GDS other than the one signed off
signoff_copy other_gds
mkdir -p "$SCRATCH/other_gds/layout"
for file in "$PNR_DIR/$LEVEL"/8_final.def; do ln -s "$(realpath "$file")" "$SCRATCH/other_gds/layout/"; done
head -c 4096 "$PNR_DIR/$LEVEL/8_final.gds" > "$SCRATCH/other_gds/layout/8_final.gds"
run_case other_gds 1 "differs from the file that" layout="$SCRATCH/other_gds/layout"

# a constraint file that sources a file by a form the helper can't follow
signoff_copy odd_source
mkdir -p "$SCRATCH/odd_source/constraints"
cp constraints/$LEVEL.*.sdc "$SCRATCH/odd_source/constraints/"
echo 'source $extra' >> "$SCRATCH/odd_source/constraints/$LEVEL.func.sdc"
sed "s#constraints/#$SCRATCH/odd_source/constraints/#" signoff/$LEVEL.toml > "$SCRATCH/odd_source/$LEVEL.toml"
run_case odd_source 1 "source line not understood" config="$SCRATCH/odd_source/$LEVEL.toml"

# a copy of the constraints, $1 case; the config then reads the copy
constraints_copy() {
  mkdir -p "$SCRATCH/$1/constraints"
  cp constraints/$LEVEL.*.sdc "$SCRATCH/$1/constraints/"
  sed "s#constraints/#$SCRATCH/$1/constraints/#" signoff/$LEVEL.toml > "$SCRATCH/$1/$LEVEL.toml"
}

# a file sourced from outside the project, other than the arrival helper
signoff_copy outside_source
constraints_copy outside_source
echo 'source /usr/share/sdc/extra.tcl' >> "$SCRATCH/outside_source/constraints/$LEVEL.common.sdc"
run_case outside_source 1 "sources /usr/share/sdc/extra.tcl, outside the project" config="$SCRATCH/outside_source/$LEVEL.toml"

# a port delay against the arrival in a form that can't be given by value
signoff_copy odd_budget
constraints_copy odd_budget
echo 'set_input_delay {*}$outside 1.0 [get_ports sync]' >> "$SCRATCH/odd_budget/constraints/$LEVEL.common.sdc"
run_case odd_budget 1 "use of the arrival not understood" config="$SCRATCH/odd_budget/$LEVEL.toml"

# arrivals measured before the derates changed
signoff_copy stale_arrival
constraints_copy stale_arrival
sed -i 's/-late 1.05 -cell_delay/-late 1.06 -cell_delay/' "$SCRATCH/stale_arrival/constraints/$LEVEL.common.sdc"
run_case stale_arrival 1 "measured on other constraints" config="$SCRATCH/stale_arrival/$LEVEL.toml"

# one corner's arrival gone
signoff_copy no_arrival
mkdir -p "$SCRATCH/no_arrival/arrival"
cp "$ARRIVALS"/* "$SCRATCH/no_arrival/arrival/"
rm "$SCRATCH/no_arrival/arrival/shift.fast.tsv"
run_case no_arrival 1 "missing file: .*shift.fast.tsv" arrivals="$SCRATCH/no_arrival/arrival"

# The timer runs on a copy of the partition's hand-off, links but for the
# constraints, at the slow corner of the functional mode alone.
handoff_copy() {
  local source target
  source=$(realpath "$HANDOFF_DIR/$LEVEL")
  target=$SCRATCH/$1/handoff/$LEVEL
  mkdir -p "$target/sdc"
  for file in "$source"/*; do [ -f "$file" ] && ln -s "$file" "$target/"; done
  cp "$source"/sdc/* "$target/sdc/"
}

# $1 case, $2 expected exit, $3 message
timing_case() {
  local name=$1 expected=$2 message=$3
  eval "python3 flow/handoff.py timing $LEVEL --handoff $SCRATCH/$name/handoff $HANDOFF_TIMING_FLAGS \
    --work $SCRATCH/$name/timing --only func.slow" > "$SCRATCH/$name.log" 2>&1
  local status=$?
  if [ $status -eq "$expected" ] && grep -q "$message" "$SCRATCH/$name.log"; then
    echo "as expected  $name: $(grep -m1 "$message" "$SCRATCH/$name.log" | tr -s ' ')"
  else
    echo "WRONG        $name: exit $status, wanted $expected and '$message' (see $SCRATCH/$name.log)"
    failures=$((failures + 1))
  fi
}

if [ -z "${HANDOFF_TIMING_FLAGS:-}" ]; then
  echo "WRONG        timing cases: HANDOFF_TIMING_FLAGS is not set"
  failures=$((failures + 1))
else
  # the hand-off as written
  handoff_copy timing_good
  timing_case timing_good 0 "PASS hand-off timing"

  # the fabric clock's late arrival 0.1 ns too high
  handoff_copy wrong_latency
  sdc="$SCRATCH/wrong_latency/handoff/$LEVEL/sdc/$LEVEL.func.slow.sdc"
  late=$(sed -n 's/^set clk_late //p' "$sdc")
  sed -i "s/^set clk_late .*/set clk_late $(python3 -c "print(f'{$late + 0.1:.3f}')")/" "$sdc"
  timing_case wrong_latency 1 "setup over the tolerance"

  # one mode's constraints gone
  handoff_copy no_sdc
  rm "$SCRATCH/no_sdc/handoff/$LEVEL/sdc/$LEVEL.func.slow.sdc"
  timing_case no_sdc 1 "FAIL: missing file: .*$LEVEL.func.slow.sdc"
fi

[ $failures -eq 0 ] && echo "hand-off self-test: PASS" || echo "hand-off self-test: FAIL ($failures)"
[ $failures -eq 0 ]
