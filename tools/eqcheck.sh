#!/bin/sh
set -e
level=$1
synth=$2
threads=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for size in 256x64 256x16 256x48; do
  libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done

# LEVEL SETTINGS
# The slice keeps every register, so its registers are paired one to one. The top has two clock inputs, so
# the pulse guard is off there, and synthesis drops register bits that nothing reads (descriptor parity,
# register-block write bytes), which leaves them without a partner, so its registers are left free.
# Its size must be the one that was synthesized.
case $level in
  lrc_slice)
    clocks="clk_core"; control_rule=on; registers=paired; boxes=""; parameters="" ;;
  lrc_top)
    clocks="clk_phy, scan_clk"; control_rule=off; registers=free; boxes="--blackbox lrc_slice"
    parameters="-G TRACKED_BURSTS=${TRACKED_BURSTS:?}" ;;
esac

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$synth")/eq
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$synth/synth.v" "$work/net/synth.v"
cp -r "$synth/stages" "$work/st"

lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# REFERENCE
gatesyn ref --top "$level" $lib_flags $boxes $parameters --findings "$work/ref/findings.txt" \
  -o "$work/ref/ref.v" "$@"

# An x or undriven net of the RTL lets the netlist take any value there. That needs free registers.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
  golden_x=dont_care
  registers=free
fi

sed -e "s|@TOP@|$level|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@REGISTERS@|$registers|" -e "s|@THREADS@|$threads|" tools/eqcheck.job >"$work/job.yaml"

# PROOF
# Only exit 0 is a pass: 2 means no answer.
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
