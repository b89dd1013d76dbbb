#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:-1}"
test="${2:-latency}"

# an optional define, then extra bench files
define="${3:-}"
shift $(( $# < 3 ? $# : 3 ))

work="${BENCH_WORK:-build/tb/poppy}"
mkdir -p "$work"

# A design file whose name is also in BENCH_RTL_DIR is read from there, for runs on an altered copy.
# BENCH_DESIGN names another design file, for a copy of the sources with its own files and period.
replacements="${BENCH_RTL_DIR:-}"
design="${BENCH_DESIGN:-design.json}"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
list="$work/files_${test}_${seed}.f"
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for size in 256x64 256x16 256x48; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"]))' "$design" |
    while read -r file; do
      if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$file")" ]; then
        echo "$replacements/$(basename "$file")"
      else
        echo "$file"
      fi
    done
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]))' "$design"
  for file in "$@"; do
    echo "$file"
  done
} > "$list"

options=()
if [ -n "$define" ]; then
  options+=("+define+$define")
fi

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# one run: the bench and design start from unknowns, or lrc_top from a random state
run() {
  local name=$1
  shift
  local log="$work/run_${test}_${seed}_${name}.log"
  local status=0
  poppy sim -f "$list" --top lrc_tb --seed "$seed" --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 "${options[@]}" "$@" \
    +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2>&1 || status=$?
  grep -v '^poppy: ' "$log" || true
  local last
  last=$(grep -v '^poppy: ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "four-state bench run ($name start) failed (exit $status, last line: $last)"
    return 1
  fi
}

failed=0
run unknown || failed=1
run random --two-state=random:"$seed" --two-state-module lrc_top || failed=1
exit $failed
