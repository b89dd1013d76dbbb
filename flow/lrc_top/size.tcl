read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(SLICE_LEF)
set slice [[ord::get_db] findMaster lrc_slice]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set slice_width [expr { [$slice getWidth] / double($dbu) }]
set slice_height [expr { [$slice getHeight] / double($dbu) }]

# OUTLINE
# Wide (release 1.4): the slice row with its channels and a 100 um strip at
# each end sets the width, and an edge band for pins and the TopMetal2 feed
# runs all round. The height is the plan's. The height the row leaves goes
# to the strips: at least 150 um south for the PHY side and 260 um north for
# the control side, and what remains is shared 40:60 between them.
set edge 30.0
set row 3.78
set site 0.48
set margin_x [expr { ceil($edge / $site) * $site }]
set margin_y [expr { ceil($edge / $row) * $row }]

if { $::env(TOP_OUTLINE) eq "wide" } {
  set die_height $::env(TOP_DIE_HEIGHT)
  set channels {39.84 39.84 39.84}
  set end_strip 100.0
  set core_width [expr { ceil((4 * $slice_width + 3 * [lindex $channels 0] + 2 * $end_strip) / $site) * $site }]
  set core_height [expr { floor(($die_height - 2 * $margin_y) / $row) * $row }]
  set row_width [expr { 4 * $slice_width + 3 * [lindex $channels 0] }]
  set spare [expr { $core_height - $slice_height - 150.0 - 260.0 }]
  if { $row_width > $core_width || $spare < 0 } {
    utl::error FLW 902 [format "A slice row of %.1f x %.1f um leaves no room for the strips in %.1f x %.1f um." \
      $row_width $slice_height $core_width $core_height]
  }
  set south [expr { 150.0 + 0.4 * $spare }]
  set north [expr { $core_height - $slice_height - $south }]
} else {
  # Compact (release 1.5): the row fills the core from edge band to edge
  # band, and each strip is as high as its routing demand, on whole rows.
  set channels $::env(TOP_CHANNELS)
  set row_width [expr { 4 * $slice_width + [tcl::mathop::+ {*}$channels] }]
  set core_width [expr { ceil($row_width / $site) * $site }]
  set south [expr { ceil($::env(TOP_SOUTH_HEIGHT) / $row - 1e-6) * $row }]
  set north [expr { ceil($::env(TOP_NORTH_HEIGHT) / $row - 1e-6) * $row }]
  set core_height [expr { $south + $slice_height + $north }]
}
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set row_x [expr { $margin_x + ($core_width - $row_width) / 2 }]

# MAKE ASSIGNMENTS
puts [format "# slice %.2f x %.2f um, die %.1f x %.1f um, %.2f mm2, aspect %.2f, strips %.0f and %.0f um" \
  $slice_width $slice_height $die_width $die_height [expr { $die_width * $die_height / 1e6 }] \
  [expr { $die_width / $die_height }] $south $north]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
if { $::env(TOP_OUTLINE) eq "wide" } {
  puts "export TOP_CHANNEL = [lindex $channels 0]"
  puts "export TOP_SOUTH_STRIP = $south"
  puts [format "export TOP_ROW_X = %.2f" $row_x]
} else {
  puts "export TOP_CHANNELS = $channels"
  puts [format "export TOP_SOUTH_STRIP = %.2f" $south]
  puts "export TOP_NORTH_WIDTH = $::env(TOP_NORTH_WIDTH)"
  puts "export TOP_EDGE_KEEPOUT = $::env(TOP_EDGE_KEEPOUT)"
  puts "export TOP_FENCE_SHARE = $::env(TOP_FENCE_SHARE)"
  puts "export TOP_FENCE_CELLS = $::env(TOP_FENCE_CELLS)"
  puts [format "export TOP_ROW_X = %.2f" $row_x]

  # The router's gcells are 15 Metal2 tracks square from the die's origin.
  # A gcell that straddles a slice edge keeps almost none of its tracks
  # under the abstract. Where a gcell row straddled a slice's north edge,
  # the slice's output pins had 0 to 2 upright tracks (top_route_45), and a
  # middle channel off the grid lost one of its five gcell columns. The
  # north edge of the row must lie TOP_PIN_DEPTH (the slice pins' depth)
  # above a gcell boundary, so that the pins' gcell row lies in the strip,
  # and the west edge of the middle channel on a boundary.
  set gcell [expr { 15 * 0.48 }]
  set north_edge [expr { $margin_y + $south + $slice_height }]
  set middle_west [expr { $row_x + 2 * $slice_width + [lindex $channels 0] }]
  set pin_depth $::env(TOP_PIN_DEPTH)
  foreach {name edge} [list "north edge of the slice row" [expr { $north_edge - $pin_depth }] \
                            "west edge of the middle channel" $middle_west] {
    set offset [expr { $edge - $gcell * round($edge / $gcell) }]
    if { abs($offset) > 0.005 } {
      utl::error FLW 903 [format "The %s lies %.2f um off the %.1f um gcell grid." $name $offset $gcell]
    }
  }
}
