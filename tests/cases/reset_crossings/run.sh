#!/bin/bash
# Bad netlists for the reset-crossing check, then the synthesized top
set -uo pipefail
cd "$(dirname "$0")/../../.."

: "${RESET_CROSSINGS:?RESET_CROSSINGS must give the check and its options}"
NETLIST=${NETLIST:-build/synth/mbf_top/synth.v}
SCRATCH=${SCRATCH:-build/checks/reset_crossings}
CASES=tests/cases/reset_crossings
OLD=$CASES/old_event_interface.v

rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"
failures=0

# $1 case, $2 netlist, $3 line that the output must hold, then more options
expect_failure() {
  local name=$1 netlist=$2 pattern=$3
  shift 3
  $RESET_CROSSINGS "$netlist" "$@" > "$SCRATCH/$name.log" 2>&1 </dev/null
  local status=$?
  local line
  line=$(grep -m1 -E "$pattern" "$SCRATCH/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ] && tail -n 1 "$SCRATCH/$name.log" | grep -q ": FAIL$"; then
    echo "caught   $name: $line"
  else
    echo "MISSED   $name: exit $status, no line '$pattern' (see $SCRATCH/$name.log)"
    failures=$((failures + 1))
  fi
}

# the previous event interface: each register that took the reset at D
expect_failure old_event_interface $OLD "^FAIL scope u_event_interface: .* 9 crossings"
for register in held_q held_index_q request_q request_index_q request_ready_q; do
  if grep -q "^FAIL u_event_interface\.$register\b.*: rst_n reaches" "$SCRATCH/old_event_interface.log"; then
    echo "caught   old_event_interface: $register"
  else
    echo "MISSED   old_event_interface: no crossing of rst_n into $register"
    failures=$((failures + 1))
  fi
done
for line in "^SYNC u_event_interface.u_request_sync.stage: rst_evt_n" "^KNOWN u_event_map.held_read_q: rst_n"; do
  grep -q "$line" "$SCRATCH/old_event_interface.log" \
    || { echo "MISSED   old_event_interface: no line '$line'"; failures=$((failures + 1)); }
done

# scan_en is held at 0, so the scan data pin is no crossing
if grep -q "u_output.frame_q" "$SCRATCH/old_event_interface.log"; then
  echo "WRONG    old_event_interface: the scan data pin of u_output.frame_q is reported"
  failures=$((failures + 1))
fi

# a listed synchronizer that the fragment does not hold
expect_failure stale_entry $OLD "^FAIL synchronizer u_event_interface.u_fabric_run.stage: rst_n reaches no data pin"

# netlists that the check cannot read
sed 's/sg13g2_and4_1 /sg13g2_and4_7 /' $OLD > "$SCRATCH/unknown_cell.v"
expect_failure unknown_cell "$SCRATCH/unknown_cell.v" "could not run: .*pins of sg13g2_and4_7 not known"
sed 's/sg13g2_inv_1 _45_ /sg13g2_einvn_2 _45_ /' $OLD > "$SCRATCH/tristate_cell.v"
expect_failure tristate_cell "$SCRATCH/tristate_cell.v" "could not run: .*pins of sg13g2_einvn_2 not known"
sed 's/\.B(_25_)/.C(_25_)/' $OLD > "$SCRATCH/unknown_pin.v"
expect_failure unknown_pin "$SCRATCH/unknown_pin.v" "could not run: .*has no pin C"
sed '$i\  always @(posedge clk) scan_q <= scan_in;' $OLD > "$SCRATCH/unparsed_line.v"
expect_failure unparsed_line "$SCRATCH/unparsed_line.v" "could not run: .*unparsed_line.v:[0-9]+:"
expect_failure missing_netlist "$SCRATCH/none.v" "could not run: no netlist"
: > "$SCRATCH/empty.v"
expect_failure empty_netlist "$SCRATCH/empty.v" "could not run: no module"
sed 's/rst_evt_n/rst_other_n/g' $OLD > "$SCRATCH/no_reset_port.v"
expect_failure no_reset_port "$SCRATCH/no_reset_port.v" "could not run: no input port rst_evt_n"
expect_failure empty_scope $OLD "could not run: no register under u_interface" --scope u_interface

# the synthesized top
if [ ! -f "$NETLIST" ]; then
  echo "FAILED   good: $NETLIST is missing"
  failures=$((failures + 1))
elif $RESET_CROSSINGS "$NETLIST" > "$SCRATCH/good.log" 2>&1 </dev/null; then
  echo "passed   good: $(grep "^PASS scope" "$SCRATCH/good.log"), $(grep "^known findings" "$SCRATCH/good.log")"
else
  echo "FAILED   good: $(grep -m3 "^FAIL" "$SCRATCH/good.log" | tr '\n' ' ')"
  failures=$((failures + 1))
fi

[ $failures -eq 0 ] && echo "reset_crossings self-test: PASS" || echo "reset_crossings self-test: FAIL ($failures)"
[ $failures -eq 0 ]
