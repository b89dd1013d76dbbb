source [file join [file dirname [info script]] corner_spef.tcl]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
set level [setting LEVEL]
set stage_dir [setting STAGE_DIR]
set platform [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set out [setting OUT]
foreach file [list $stage_dir/6_final.odb $stage_dir/6_final.spef $stage_dir/6_final.sdc] {
  if { ![file readable $file] } {
    puts "FAIL $file cannot be read"
    exit 1
  }
}

# SLOW CORNER
# The cell library goes first, since it sets the time unit of the SDF.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {16 48 64} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x${size}_c2_bm_bist_slow_1p08V_125C.lib
}
if { $level eq "lrc_top" } {
  read_liberty [setting SLICE_LIB]
}
read_db $stage_dir/6_final.odb
read_sdc $stage_dir/6_final.sdc
if { [catch { corner_spef $stage_dir/6_final.spef slow [file dirname $out] } spef] } {
  puts "FAIL $spef"
  exit 1
}
read_spef $spef
if { $spef ne "$stage_dir/6_final.spef" } {
  file delete $spef
  puts "reset_sweep_sdf $level: wire capacitance x[wire_scale slow] (WIRE_CORNER_SCALE)"
}

# DELAYS
write_sdf -digits 4 -compute_unused_arcs $out
puts "reset_sweep_sdf $level: written $out"
