#!/bin/bash
# usage: tb/unit/run.sh [BENCH ...]
# Builds and runs the unit benches in Verilator. A bench passes only when its
# build succeeds and its last line is "PASS <bench>".
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=${BUILD_DIR:-build/tb_unit}
mkdir -p "$build"

benches=(accept readout sort)
if [ $# -gt 0 ]; then
  benches=("$@")
fi

sources() {
  case $1 in
    accept) echo rtl/ctp_accept.sv ;;
    readout) echo rtl/ctp_readout.sv rtl/ctp_sram_tp.sv rtl/ctp_clock_gate.sv tb/models/sg13g2_slgcp_1.v \
      "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    sort) echo rtl/ctp_sort_rank.sv rtl/ctp_sort_merge.sv rtl/ctp_sort_network.sv rtl/ctp_sort.sv ;;
    *) return 1 ;;
  esac
}

failed=0
for bench in "${benches[@]}"; do
  top=ctp_${bench}_tb
  log=$build/$bench.log
  if ! files=$(sources "$bench"); then
    echo "FAIL  $bench: no such bench"
    failed=1
    continue
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 --threads 1 \
      --top-module "$top" rtl/ctp_pkg.sv $files "tb/unit/$top.sv" -Mdir "$build/$bench" > "$log" 2>&1; then
    echo "FAIL  $bench: build, see $log"
    failed=1
    continue
  fi
  "$build/$bench/V$top" >> "$log" 2>&1
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "PASS $top" ] || [[ "$last" == "PASS $top:"* ]]; then
    echo "PASS  $bench"
  else
    echo "FAIL  $bench: $last"
    failed=1
  fi
done
exit $failed
