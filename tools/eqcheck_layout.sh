#!/bin/sh
set -e
level=$1
results=$2
synth=$3
threads=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for size in 256x64 256x16 256x48; do
  libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done

# LEVEL SETTINGS
# As for the synthesized netlist, with scan held off: scan_en at 0 (and scan_mode at 0 at the top, where
# it selects the shift clock), and the scan outputs taken off both sides, since the chains exist only in
# the layout. The chains give each register's output a reader at the next flop's scan data pin, which the
# RTL lacks, so the pulse guard is off at both levels.
case $level in
  lrc_slice)
    clocks="clk_core"; control_rule=off; registers=paired; boxes=""; parameters=""
    constants="scan_en: 0" ;;
  lrc_top)
    clocks="clk_phy, scan_clk"; control_rule=off; registers=free; boxes="--blackbox lrc_slice"
    parameters="-G TRACKED_BURSTS=${TRACKED_BURSTS:?}"
    constants="scan_en: 0, scan_mode: 0" ;;
esac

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

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# REFERENCE
gatesyn ref --top "$level" $lib_flags $boxes $parameters --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
  registers=free
fi

sed -e "s|@TOP@|$level|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@REGISTERS@|$registers|" -e "s|@THREADS@|$threads|" \
  -e "s|@CONSTANTS@|$constants|" tools/eqcheck_layout.job >"$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 means no answer.
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
