#!/bin/bash
# Mutant 111 against the original event interface, by proof (SymbiYosys,
# multiclock: clk, clk_evt, both resets and every input free, no clock ratio)
#   bash tests/mutants/equiv_111/run.sh
# The mission case (scan_mode = 0) must prove, and the scan case
# (scan_mode free) must fail, which shows that the miter sees a difference
# where there is one. Exits 0 when both do.
set -u
cd "$(dirname "$0")/../../.."
here=tests/mutants/equiv_111
work=build/mutants/equiv_111
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
patch -s -d "$work" -p1 < tests/mutants/mbf_top_111.patch || { echo "the patch does not apply"; exit 2; }

# the mutant's modules under their own names
sed -e 's/\bmbf_sync\b/mbf_sync_m/g' "$work/rtl/mbf_sync.sv" > "$work/sync_m.sv"
sed -e 's/\bmbf_reset_sync\b/mbf_reset_sync_m/g' rtl/mbf_reset_sync.sv > "$work/reset_sync_m.sv"
sed -e 's/\bmbf_sync\b/mbf_sync_m/g; s/\bmbf_reset_sync\b/mbf_reset_sync_m/g' \
    -e 's/^module mbf_event_interface$/module mbf_event_interface_m/' \
    "$work/rtl/mbf_event_interface.sv" > "$work/event_interface_m.sv"
grep -q "module mbf_event_interface_m" "$work/event_interface_m.sv" || { echo "renaming failed"; exit 2; }

status=0
for mode in mission scan; do
  define=""
  [ "$mode" = mission ] && define="-DMISSION"
  cat > "$work/$mode.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang $define mbf_pkg.sv mbf_sync.sv mbf_reset_sync.sv mbf_event_interface.sv sync_m.sv reset_sync_m.sv event_interface_m.sv miter.sv --top miter
prep -top miter
setundef -zero -init

[files]
rtl/mbf_pkg.sv
rtl/mbf_sync.sv
rtl/mbf_reset_sync.sv
rtl/mbf_event_interface.sv
$work/sync_m.sv
$work/reset_sync_m.sv
$work/event_interface_m.sv
$here/miter.sv
SBY
  sby -f "$work/$mode.sby" > "$work/$mode.log" 2>&1
  result=$(grep -o "DONE ([A-Z]*" "$work/$mode.log" | tail -n 1 | cut -c7-)
  echo "$mode: ${result:-ERROR} ($(grep -m 1 'summary:.*returned\|failed assertion' "$work/$mode.log" | sed 's/.*summary: *//'))"
  if [ "$mode" = mission ] && [ "$result" != PASS ]; then status=1; fi
  if [ "$mode" = scan ] && [ "$result" != FAIL ]; then status=1; fi
done
exit $status
