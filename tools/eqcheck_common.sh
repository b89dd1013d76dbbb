# Shared part of tools/eqcheck.sh and tools/eqcheck_layout.sh, sourced with $level set.

# KIT LIBRARIES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for size in 256x64 256x16 256x48; do
  libs="$libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib"
done
lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$(realpath "$lib")'"
done

# LEVEL SETTINGS
# The slice keeps every register, so its registers are paired one to one. Synthesis drops register bits
# of the top that nothing reads (descriptor parity, register-block write bytes), which leaves them without
# a partner, so its registers are left free. Its size must be the one that was synthesized.
case $level in
  lrc_slice)
    clocks="clk_core"; registers=paired; boxes=""; parameters="" ;;
  lrc_top)
    clocks="clk_phy, scan_clk"; registers=free; boxes="--blackbox lrc_slice"
    parameters="-G TRACKED_BURSTS=${TRACKED_BURSTS:?}" ;;
  *)
    echo "unknown level $level" >&2; exit 1 ;;
esac

# An x or undriven net of the RTL lets the netlist take any value there. That needs free registers.
# $1: the reference's findings
reference_x() {
  golden_x=free
  if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$1"; then
    golden_x=dont_care
    registers=free
  fi
}

# $1: job template, $2: job file
write_job() {
  sed -e "s|@TOP@|$level|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@REGISTERS@|$registers|" -e "s|@THREADS@|$threads|" \
    -e "s|@CONSTANTS@|${constants:-}|" "$1" >"$2"
}
