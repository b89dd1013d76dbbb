# CLOCK ROOT CLUSTER
# The root mux stands on the first row at the clk_phy pin, the four branch
# gates and two register clock buffers on the row above it, the divider's
# registers on the two rows above that and the branch drivers on the next,
# so that the enable paths are a few microns long and every run starts its
# trees from the same place.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_phy] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]

proc root_inst { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      return $inst
    }
  }
  utl::error FLW 970 "No clock root cell matches $pattern."
}

proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if { $row_y == $y } {
      return [$row getOrient]
    }
  }
  utl::error FLW 971 "No row starts at y = $y."
}

# Cells of one row, west to east, centred on x
proc place_row { names x row } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr { round(0.48 * $dbu) }]
  set row_height [expr { round(3.78 * $dbu) }]
  set insts [lmap name $names { root_inst $name }]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set y [expr { [$core yMin] + $row * $row_height }]
  set left [expr { $x - $width / 2 }]
  set left [expr { [$core xMin] + (($left - [$core xMin]) / $site) * $site }]
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $inst setOrient [row_orient $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

set root_flops {u_clock_root.u_reset_sync.first* u_clock_root.u_reset_sync.q* u_clock_root.reset_low_seen?0?*
  u_clock_root.reset_low_seen?1?* u_clock_root.reset_low_seen?2?*}
set root_counter {u_clock_root.run* u_clock_root.div_count?0?* u_clock_root.div_count?1?*
  u_clock_root.scan_lockup u_clock_root.scan_lockup_tie}
place_row {u_clock_root.u_root_mux.u_mux} $pin_x 0
place_row $root_flops $pin_x 2
place_row $root_counter $pin_x 3

# ROOT NET
# The mux drives the four gates and two buffers, and the buffers the
# divider's registers and the lockup latch, within the kit's fanout of 8.
set root_net [[[root_inst u_clock_root.u_root_mux.u_mux] findITerm X] getNet]
set register_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && ![string match *_gate.u_gate [string map {\\ {}} [$inst getName]]] } {
    lappend register_pins [sta::db_to_sta_pin $iterm]
  }
}
set half [expr { ([llength $register_pins] + 1) / 2 }]
set row_height [expr { round(3.78 * $dbu) }]
set core [$block getCoreArea]
set buffers {}
foreach part [list [lrange $register_pins 0 [expr { $half - 1 }]] [lrange $register_pins $half end]] {
  set y [expr { ([$core yMin] + $row_height) / double($dbu) }]
  set x [expr { $pin_x / double($dbu) }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $part -location [list $x $y] \
    -buffer_name u_clock_root.register_clock_[llength $buffers] -net_name u_clock_root.register_clock_net_[llength $buffers]
  set buffer [[[sta::sta_to_db_pin [lindex $part 0]] getNet] getFirstOutput]
  lappend buffers [[$buffer getInst] getName]
}
place_row [list [lindex $buffers 0] u_clock_root.u_phy_gate.u_gate u_clock_root.u_core_gate.u_gate \
  u_clock_root.u_slice_gate.u_gate u_clock_root.u_cfg_gate.u_gate [lindex $buffers 1]] $pin_x 1

# BRANCH DRIVERS
# A gate's own drive is weak, and the tree builder puts a branch's first
# buffer near the middle of its sinks, up to a millimetre away. A strong
# buffer at each gate drives that wire, so the head of every branch has the
# same drive and the delay buffers that balance the branches go in between
# the gate and this buffer, on a net a few microns long.
set drivers {}
foreach branch {phy core slice cfg} {
  set gate [root_inst u_clock_root.u_${branch}_gate.u_gate]
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -net [$gate_net getName] -buffer_cell sg13g2_buf_8 \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 15.0 }]] \
    -buffer_name u_clock_root.${branch}_driver -net_name u_clock_root.${branch}_head
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } { set driver [$iterm getInst] }
  }
  lappend drivers [$driver getName]
}
place_row $drivers $pin_x 4

detailed_placement
utl::info FLW 972 "Clock root cluster placed at x = [expr { $pin_x / double($dbu) }] um: [check_placement -verbose]."

# The root nets are kept as they are: the tree builder leaves them out and
# builds below the four branch drivers.
set root_nets [list $root_net]
foreach buffer $buffers {
  lappend root_nets [[[root_inst $buffer] findITerm X] getNet]
}
foreach branch {phy core slice cfg} {
  lappend root_nets [[[root_inst u_clock_root.u_${branch}_gate.u_gate] findITerm GCLK] getNet]
}
foreach net $root_nets {
  set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells $drivers]
utl::info FLW 973 "Root nets kept out of the tree: [lmap net $root_nets { $net getName }]."
