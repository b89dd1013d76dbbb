read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(SLICE_LEF)
set slice [[ord::get_db] findMaster lrc_slice]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set slice_width [expr { [$slice getWidth] / double($dbu) }]
set slice_height [expr { [$slice getHeight] / double($dbu) }]

# OUTLINE
# The slice row with its channels and a 100 um strip at each end sets the
# width, and an edge band for pins and the TopMetal2 feed runs all round.
# The height is the plan's. The height the row leaves goes to the strips:
# at least 150 um south for the PHY side and 260 um north for the control
# side, and what remains is shared 40:60 between them.
set die_height $::env(TOP_DIE_HEIGHT)
set channel 39.84
set end_strip 100.0
set edge 30.0
set row 3.78
set site 0.48
set margin_x [expr { ceil($edge / $site) * $site }]
set margin_y [expr { ceil($edge / $row) * $row }]
set core_width [expr { ceil((4 * $slice_width + 3 * $channel + 2 * $end_strip) / $site) * $site }]
set core_height [expr { floor(($die_height - 2 * $margin_y) / $row) * $row }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set row_width [expr { 4 * $slice_width + 3 * $channel }]
set spare [expr { $core_height - $slice_height - 150.0 - 260.0 }]
if { $row_width > $core_width || $spare < 0 } {
  utl::error FLW 902 [format "A slice row of %.1f x %.1f um leaves no room for the strips in %.1f x %.1f um." \
    $row_width $slice_height $core_width $core_height]
}
set south [expr { 150.0 + 0.4 * $spare }]
set north [expr { $core_height - $slice_height - $south }]

# MAKE ASSIGNMENTS
puts [format "# slice %.2f x %.2f um, die %.1f x %.1f um, %.2f mm2, aspect %.2f, strips %.0f and %.0f um" \
  $slice_width $slice_height $die_width $die_height [expr { $die_width * $die_height / 1e6 }] \
  [expr { $die_width / $die_height }] $south $north]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts "export TOP_CHANNEL = $channel"
puts "export TOP_SOUTH_STRIP = $south"
puts [format "export TOP_ROW_X = %.2f" [expr { $margin_x + ($core_width - $row_width) / 2 }]]
