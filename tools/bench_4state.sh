#!/usr/bin/env bash
# Four-state run of the top-level testbench in poppy from a random start state of lrc_top.
# Usage: tools/bench_4state.sh [SEED] [TEST]   (from any folder; writes only under build/tb/poppy)
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:-1}"
test="${2:-latency}"
work=build/tb/poppy
mkdir -p "$work"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
list="$work/files.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for size in 256x64 256x16 256x48; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$list"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

poppy sim -f "$list" --top lrc_tb --seed "$seed" --timescale 1ns/1ps -nospecify \
  --two-state=random:"$seed" --two-state-module lrc_top \
  +test="$test" +seed="$seed" +period_ns="$period" 2>&1 | tee "$work/run_${test}_${seed}.log"
status=${PIPESTATUS[0]}

# the run passes on a last line of BENCH PASS
last=$(grep -v '^poppy: ' "$work/run_${test}_${seed}.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "four-state bench run failed (exit $status, last line: $last)"
  exit 1
fi
