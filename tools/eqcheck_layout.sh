#!/bin/sh
set -e
level=$1
results=$2
synth=$3
threads=$4
shift 4
. tools/eqcheck_common.sh

# SCAN HELD OFF
# scan_en at 0 (and scan_mode at 0 at the top, where it selects the shift clock), and the scan outputs
# taken off both sides, since the chains exist only in the layout. The chains give each register's output
# a reader at the next flop's scan data pin, which the RTL lacks, so the pulse guard is off at both levels.
control_rule=off
constants="scan_en: 0"
if [ "$level" = lrc_top ]; then
  constants="scan_en: 0, scan_mode: 0"
fi

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$results/eq_layout"
work=$(realpath "$results/eq_layout")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$synth/stages" "$work/st"

# The layout's last netlist, its scan_out port made an inner wire
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$results/6_final.v" >"$work/net/final.v"
if grep -Eq '^[[:space:]]*output[^;]*scan_out' "$work/net/final.v"; then
  echo "scan_out is still an output of the netlist copy" >&2
  exit 1
fi

# REFERENCE
gatesyn ref --top "$level" $lib_flags $boxes $parameters --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"
reference_x "$work/ref/findings.txt"
write_job tools/eqcheck_layout.job "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 means no answer.
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
