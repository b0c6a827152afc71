#!/bin/bash
# Rehearsal of a metal-only change on the routed top, and bad inputs that the
# ECO's own checks must refuse
set -uo pipefail
cd "$(dirname "$0")/../../.."

: "${PNR:?PNR must give the place-and-route command and its options}"
SCRATCH=${SCRATCH:-build/checks/eco}
CASES=tests/cases/eco
PNR_DIR=${PNR_DIR:-build/pnr}
STAGE=7_eco
START=$PNR_DIR/mbf_top/$STAGE
TECH_LEF=${TECH_LEF:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
FROZEN_LAYERS=TopMetal1,TopVia1,TopMetal2,TopVia2

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
for file in "$START.odb" "$START.def" "$TECH_LEF"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
failures=0

# $1 case, $2 message that must be in the log, $3 log; the case's status in $status
judge() {
  local name=$1 message=$2 log=$3
  if [ "$status" -ne 0 ] && grep -qF -- "$message" "$log"; then
    echo "caught   $name: $(grep -m1 -F -- "$message" "$log" | cut -c1-160)"
  else
    echo "MISSED   $name: exit $status, no '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# $1 case, $2 change script; runs the change stage on a copy of the routed top
change_stage() {
  local name=$1 change=$2
  mkdir -p "$SCRATCH/$name/logs" "$SCRATCH/$name/reports"
  cp "$START.odb" "$SCRATCH/$name/$STAGE.odb"
  env ${PNR_ENV:-} RESULTS="$SCRATCH/$name" ECO_CHANGE="$change" $PNR -exit flow/eco_change.tcl \
    > "$SCRATCH/$name.log" 2>&1 </dev/null
}

# rehearsal: the change stage must route it clean and move no held net
started=$(date +%s)
change_stage rehearsal $CASES/rehearsal.tcl
status=$?
REHEARSAL=$SCRATCH/rehearsal
if [ $status -ne 0 ] || [ ! -f "$REHEARSAL/$STAGE.def" ]; then
  echo "FAIL: the rehearsal's change stage stopped (exit $status, see $SCRATCH/rehearsal.log)"
  tail -5 "$SCRATCH/rehearsal.log"
  exit 1
fi
grep -m1 '^rehearsal: group' "$SCRATCH/rehearsal.log"
grep -m1 '^held nets: .* held' "$SCRATCH/rehearsal.log"
python3 flow/eco_compare.py "$START.def" "$REHEARSAL/$STAGE.def" --lef "$TECH_LEF" \
  --freed "$REHEARSAL/reports/eco.freed.txt" --frozen-layers $FROZEN_LAYERS \
  > "$SCRATCH/rehearsal.compare.txt" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "passed   rehearsal in $(( $(date +%s) - started )) s:" \
    "$(grep -m1 '^nets whose pins changed' "$SCRATCH/rehearsal.compare.txt"), " \
    "$(grep -m1 '^other nets rerouted' "$SCRATCH/rehearsal.compare.txt"), " \
    "$(grep -c . "$REHEARSAL/reports/eco.freed.txt") freed"
else
  echo "FAIL     rehearsal: exit $status (see $SCRATCH/rehearsal.compare.txt)"
  grep '^FAIL' "$SCRATCH/rehearsal.compare.txt" | head -5
  failures=$((failures + 1))
fi

# a held net whose wires changed
# One wire of the first net that the rehearsal neither touched nor freed is
# moved by a site in a copy of the changed DEF.
python3 - "$REHEARSAL/$STAGE.def" "$REHEARSAL/reports/eco.nets.txt" "$REHEARSAL/reports/eco.freed.txt" \
  "$SCRATCH/held_moved.def" > "$SCRATCH/held_moved.log" 2>&1 <<'EOF'
import re, sys
source, touched, freed, target = sys.argv[1:]
skip = {line.split()[0].replace("\\", "") for path in (touched, freed) for line in open(path)
        if line.strip() and not line.startswith("#")}
text = open(source).read()
nets = text.index("\nNETS ")
for match in re.finditer(r"^\s*- (\S+)", text[nets:], re.M):
    name = match.group(1)
    start = nets + match.start()
    wire = re.compile(r"(ROUTED \S+ \( )(\d+)").search(text, start, text.index(";", start))
    if name.replace("\\", "") not in skip and wire:
        moved = int(wire.group(2)) + 480
        open(target, "w").write(text[:wire.start(2)] + str(moved) + text[wire.end(2):])
        print("held_moved: " + name)
        break
else:
    sys.exit("held_moved: no held net with wires")
EOF
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL: the copy with a held net moved could not be made (see $SCRATCH/held_moved.log)"
  exit 1
fi
held=$(sed -n 's/^held_moved: //p' "$SCRATCH/held_moved.log")
python3 flow/eco_compare.py "$START.def" "$SCRATCH/held_moved.def" --lef "$TECH_LEF" \
  --freed "$REHEARSAL/reports/eco.freed.txt" > "$SCRATCH/held_moved.compare.txt" 2>&1
status=$?
judge held_moved "held net rerouted: $held" "$SCRATCH/held_moved.compare.txt"

# a patch outside rtl/, tb/ and model/
make --no-print-directory eco-rtl ECO_DIR="$SCRATCH/rtl" ECO_PATCHES=$CASES/outside.patch \
  > "$SCRATCH/outside.log" 2>&1 </dev/null
status=$?
judge outside_patch "changes files outside rtl/, tb/ and model/" "$SCRATCH/outside.log"

# a taken spare without dont_touch; the changed database as it is must pass first
env ${PNR_ENV:-} RESULTS="$SCRATCH/spare_free" FLOW_DIR=flow ODB="$REHEARSAL/$STAGE.odb" \
  $PNR -exit $CASES/spare_free.tcl > "$SCRATCH/spare_free.log" 2>&1 </dev/null
status=$?
gate=$(sed -n 's/^spare_free: \(\S*\) loses dont_touch$/\1/p' "$SCRATCH/spare_free.log")
if ! grep -q "^spares: .* spares taken" "$SCRATCH/spare_free.log" || [ -z "$gate" ]; then
  echo "MISSED   spare_free: the changed database did not pass the spares check first (see $SCRATCH/spare_free.log)"
  failures=$((failures + 1))
else
  judge spare_free "$gate is not dont_touch" "$SCRATCH/spare_free.log"
fi

# a cell moved by a metal-only change, on the routed top before the change
change_stage moved $CASES/moved_cell.tcl
status=$?
cell=$(sed -n 's/^moved_cell: \(\S*\) one site to the right$/\1/p' "$SCRATCH/moved.log")
judge moved_cell "a metal-only change added, removed, moved or resized 1 cells: ${cell:-?}" "$SCRATCH/moved.log"

[ $failures -eq 0 ] && echo "PASS: rehearsal clean, every bad input refused" || { echo "FAIL: $failures checks failed"; exit 1; }
