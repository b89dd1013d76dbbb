# CLOCK ROOT CLUSTER
# The root mux stands on the first row at the clk_phy pin, the two gates on
# the row above it and the divider registers on the third row, so that
# the enable paths from the counter to the gates are a few microns long
# and every run starts its tree from the same place.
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

# The counter drives both gate enables and is made strong first, so that
# the cells keep their places.
foreach inst [get_cells u_clock_root.div_count*] {
  replace_cell [get_full_name $inst] sg13g2_sdfrbpq_2
}
place_row {u_clock_root.u_root_mux.u_mux} $pin_x 0
place_row {u_clock_root.u_core_gate.u_gate u_clock_root.u_cfg_gate.u_gate} $pin_x 1
place_row {u_clock_root.div_count?0?* u_clock_root.div_count?1?* u_clock_root.core_phase_cfg*} $pin_x 2
detailed_placement
utl::info FLW 972 "Clock root cluster placed at x = [expr { $pin_x / double($dbu) }] um: [check_placement -verbose]."
