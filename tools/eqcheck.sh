#!/bin/sh
set -e
level=$1
synth=$2
threads=$3
shift 3
. tools/eqcheck_common.sh

# The top has two clock inputs, so the pulse guard is off there.
control_rule=on
if [ "$level" = lrc_top ]; then
  control_rule=off
fi

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$synth")/eq
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$synth/synth.v" "$work/net/synth.v"
cp -r "$synth/stages" "$work/st"

# REFERENCE
gatesyn ref --top "$level" $lib_flags $boxes $parameters --findings "$work/ref/findings.txt" \
  -o "$work/ref/ref.v" "$@"
reference_x "$work/ref/findings.txt"
write_job tools/eqcheck.job "$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 means no answer.
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
