source $::env(FLOW_ROOT)/flow/common/macro_utils.tcl

set core [$::block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
set channel $::env(TOP_CHANNEL)
set halo $::env(TOP_SRAM_HALO)

# SLICE ROW
# West to east in index order, unmirrored, so that each slice's gearbox
# pins face the phase registers below it
set y_row [row_above [expr { $y0 + $::env(TOP_SOUTH_STRIP) }]]
set x $::env(TOP_ROW_X)
set slices {}
foreach index {0 1 2 3} {
  set slice [find_macro u_slice$index]
  $slice setOrient R0
  $slice setLocation [dbu [site_right $x]] [dbu $y_row]
  $slice setPlacementStatus FIRM
  lappend slices $slice
  set x [expr { [east_of $slice] + $channel }]
}

# Channels take nothing of the top
set row_box [[lindex $slices 0] getBBox]
foreach west [lrange $slices 0 2] east [lrange $slices 1 3] {
  odb::dbBlockage_create $::block [[$west getBBox] xMax] [$row_box yMin] [[$east getBBox] xMin] [$row_box yMax]
}

# DESCRIPTOR SRAM
# At the north edge, pins toward the sequencer
foreach sram [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
  set width [um [[$sram getMaster] getWidth]]
  set height [um [[$sram getMaster] getHeight]]
  set y [expr { floor(($y1 - $height) / 3.78) * 3.78 }]
  place_macro_at $sram [expr { ($x0 + $x1 - $width) / 2 }] $y south
  pin_side_keepout $sram $halo
}


# SCOREBOARD FENCE
# Left free, the placer put the scoreboard's 512 arrival flops beside
# framing in the south strip. The scoreboard is held to the lower part of
# the north strip instead; the rest of that strip stays free for the
# sequencer, descriptor store, AXI output and registers. Note that the
# placer keeps every other cell out of the fence, buffers added later too.
set region [odb::dbRegion_create $::block scoreboard]
$region setRegionType INCLUSIVE
set fence_top [expr { [$row_box yMax] + round($::env(TOP_FENCE_SHARE) * ([$core yMax] - [$row_box yMax])) }]
odb::dbBox_create $region [$core xMin] [$row_box yMax] [$core xMax] $fence_top
set group [odb::dbGroup_create $region scoreboard]
set count 0
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { ![[$inst getMaster] isBlock] && [string first $::env(TOP_FENCE_CELLS) $name] == 0 } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 936 "Scoreboard fence holds $count cells."
