#!/bin/bash
# usage: tb/power_up/run.sh
# Builds the power-up bench with Verilator on the RTL and runs it once.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-build/tb_power_up}
mkdir -p "$build"

# the RTL and models of the main bench, without its top
grep -v '^tb/ctp_tb.sv$' tb/ctp_tb.f > "$build/files.f"
echo "tb/power_up/ctp_power_up_tb.sv" >> "$build/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
  --top-module ctp_power_up_tb -f "$build/files.f" -Mdir "$build/obj" -o ctp_power_up_tb > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

log=$build/power_up.log
start=$(date +%s.%N)
"$build/obj/ctp_power_up_tb" "$@" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
last=$(grep -v '^- ' "$log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
  printf "PASS  power_up %6.2f s\n" "$seconds"
  exit 0
fi
printf "FAIL  power_up %6.2f s  %s\n" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" | cut -c1-160)"
exit 1
