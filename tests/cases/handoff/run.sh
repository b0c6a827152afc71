#!/bin/bash
# Bad inputs for the hand-off of the partition
set -uo pipefail
cd "$(dirname "$0")/../../.."

PNR_DIR=${PNR_DIR:-build/pnr}
SIGNOFF_DIR=${SIGNOFF_DIR:-build/signoff}
SCRATCH=${SCRATCH:-build/handoff-selftest}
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

[ $failures -eq 0 ] && echo "hand-off self-test: PASS" || echo "hand-off self-test: FAIL ($failures)"
[ $failures -eq 0 ]
