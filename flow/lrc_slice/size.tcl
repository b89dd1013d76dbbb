read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x{64,16}_c2_bm_bist.lef] {
  read_lef $lef
}
read_verilog $::env(SLICE_NETLIST)
link_design lrc_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SCAN SWAP TABLE
source [file dirname [info script]]/../common/scan_cells.tcl

# CELL AREA
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { continue }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [dict exists $::scan_cells [$master getName]] } {
    set scan_master [$db findMaster [dict get $::scan_cells [$master getName]]]
    set scan_area [expr { $scan_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu) }]
    incr flops
  }
}

# The clock tree, hold repair into the SRAMs and on the gearbox inputs,
# and the port buffers grew the scan netlist's 198,789 um2 to 241,438 um2
# in the routed slice of run slice_route_13, and to 238,927 um2 in its
# 2% narrower successor, so the routed slice meets the target utilization.
# The trial stand-in gives the planned cell area instead.
set growth 1.20
if { [info exists ::env(SLICE_CELL_AREA_UM2)] && $::env(SLICE_CELL_AREA_UM2) ne "" } {
  set placed_area $::env(SLICE_CELL_AREA_UM2)
} else {
  set placed_area [expr { ($cell_area + $scan_area) * $growth }]
}

# SRAM KEEP-OUTS
# Column width is the 256x64 height; each SRAM keeps 20 um on its pin side.
# Utilization counts the core less the SRAMs and these keep-outs, so the
# narrow gaps between SRAMs count as free area.
set halo 20.0
set wide [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set narrow [$db findMaster RM_IHPSG13_1P_256x16_c2_bm_bist]
set column [expr { [$wide getHeight] / double($dbu) }]
set column_length [expr { [$wide getWidth] / double($dbu) }]
set check_length [expr { [$narrow getWidth] / double($dbu) }]
set middle_gap $::env(SLICE_SRAM_GAP)
set keepout [expr { 4 * ($column + $halo) * $column_length + 2 * ($column + $halo) * $check_length }]

# OUTLINE
# The SRAM stack (a check-bit SRAM under a column) and two strips of at
# least 50 um set the height. The cells at the target utilization then set
# the width, through the width of the two logic bands. Bands wider than
# 150 um would leave the outer columns far from the middle of the slice, so
# the core grows taller instead.
set utilization 0.63
set row 3.78
set site 0.48
set strips 100.0
set band_max 150.0
set band_min 60.0
set stack [expr { $check_length + $middle_gap + $column_length }]
set core_height [expr { ceil(($stack + $strips) / $row) * $row }]
set core_width [expr { ($keepout + $placed_area / $utilization) / $core_height }]
set band [expr { ($core_width - 4 * $column - 4 * $halo - $middle_gap) / 2 }]
if { $band > $band_max } {
  set band $band_max
  set core_width [expr { 4 * $column + 4 * $halo + 2 * $band + $middle_gap }]
  set core_height [expr { ceil(($keepout + $placed_area / $utilization) / $core_width / $row) * $row }]
}
if { $band < $band_min } {
  utl::error FLW 901 [format "Logic bands of %.1f um are too narrow for the SRAM pins." $band]
}
set core_width [expr { ceil($core_width / $site) * $site }]
set margin_x [expr { 16 * $site }]
set margin_y [expr { 2 * $row }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

# MAKE ASSIGNMENTS
puts [format "# cells %.0f um2, scan %.0f um2 over %d flops, placed estimate %.0f um2" \
  $cell_area $scan_area $flops $placed_area]
puts [format "# SRAMs with pin-side halos %.0f um2, bands %.1f um, core %.1f x %.1f um" \
  $keepout $band $core_width $core_height]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts [format "export SLICE_PLACED_AREA_UM2 = %.0f" $placed_area]
