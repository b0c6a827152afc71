#!/bin/bash
# One step of make test, with its output in CI_DIR/STEP.log
#   bash flow/ci_step.sh STEP "NEEDED STEPS" COMMAND...
set -u

step=$1
needs=$2
shift 2
dir=${CI_DIR:-build/ci}
limit=${CI_STEP_LIMIT:-3600}
log=$dir/$step.log
mkdir -p "$dir"
rm -f "$dir/$step.result"

origin=$(cat "$dir/start" 2>/dev/null || date +%s)
start=$(date +%s)

# A step whose input comes from a failed step fails without running.
failed_needs=""
for need in $needs; do
  [ "$(cut -d' ' -f1 "$dir/$need.result" 2>/dev/null)" = PASS ] || failed_needs="$failed_needs $need"
done

if [ -n "$failed_needs" ]; then
  echo "not run: it reads the output of$failed_needs, which failed" > "$log"
  result=FAIL
else
  timeout "$limit" "$@" > "$log" 2>&1 </dev/null
  status=$?
  [ $status -ne 124 ] || echo "timed out after $limit s" >> "$log"
  if [ $status -eq 0 ]; then result=PASS; else result=FAIL; fi
fi

end=$(date +%s)
echo "$result $((end - start)) $((start - origin)) $((end - origin))" > "$dir/$step.result"

clock() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}
printf '%-4s  %-24s %5d s   %6s to %6s\n' "$result" "$step" $((end - start)) \
  "$(clock $((start - origin)))" "$(clock $((end - origin)))"
if [ "$result" = FAIL ]; then
  tail -n 20 "$log" | sed 's/^/      /'
  echo "      (full output in $log)"
fi
exit 0
