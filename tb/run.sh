#!/bin/bash
# usage: tb/run.sh [TEST ...]
# Verilator builds and runs the bench unless SIM_CMD names another simulator,
# which is then called as "$SIM_CMD -f tb/ctp_tb.f --top ctp_tb PLUSARGS".
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(
  "+test=workload"
  "+test=core_reset"
  "+test=ring_reset"
  "+test=ring_reset_commit"
  "+test=commit"
  "+test=idle_commit"
  "+test=accept"
  "+test=framing"
  "+test=switch"
  "+test=core_pulse"
  "+test=stall"
  "+test=commit_reset"
  "+test=shift_mode"
)
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

period="+period_ns=7.5"
build=${BUILD_DIR:-build/tb}
logs=$build/logs
mkdir -p "$logs"

if [ -z "${SIM_CMD:-}" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
    --top-module ctp_tb -f tb/ctp_tb.f -Mdir "$build/obj" -o ctp_tb > "$logs/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$logs/build.log"
    echo "build failed, see $logs/build.log"
    exit 1
  fi
fi

failed=0
for run in "${runs[@]}"; do
  name=${run#+}
  log=$logs/${name//[=+ ]/_}.log
  start=$(date +%s.%N)
  if [ -z "${SIM_CMD:-}" ]; then
    "$build/obj/ctp_tb" $run $period > "$log" 2>&1
  else
    $SIM_CMD -f tb/ctp_tb.f --top ctp_tb $run $period > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS  %-24s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-24s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-160)"
    failed=$((failed + 1))
  fi
done

echo "$failed of ${#runs[@]} runs failed"
[ $failed -eq 0 ]
