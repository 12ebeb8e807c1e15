#!/usr/bin/env bash
# Runs every check that a landing must pass, one make target each, and ends with a count.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

logs=${CI_LOGS:-build/ci}
mkdir -p "$logs"

checks=(
  model-check
  unit
  bench-shift
  bench-shift-fault
  elaborate-columns
  front-core
  front-tile
  ci-flow
  equivalence-tile
  equivalence-tile-fault
  floorplan-tile
  early-tile
  early-core
)
if [ $# -gt 0 ]; then
  checks=("$@")
fi

passed=0
failed=0
for check in "${checks[@]}"; do
  log=$logs/$check.log
  start=$(date +%s)
  if make --no-print-directory "$check" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  %-20s %5d s\n' "$result" "$check" "$(( $(date +%s) - start ))"
  # the verdict lines of the sign-off command, or the end of a failing log
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log" | sed 's/^/    /'
  if [ $result = FAIL ]; then
    tail -15 "$log" | sed 's/^/    | /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
