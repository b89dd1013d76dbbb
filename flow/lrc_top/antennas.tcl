# SLICE BOUNDARY DIODES
# The slice's abstract carries no antenna values, so a long top wire into a
# slice input, or from a slice output into a gate, can break the antenna
# rule in the merged GDS while the checks here pass. Each slice input and
# each gate that a slice drives gets a diode beside it before routing.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set row_height [$diode_master getHeight]
set count 0

proc add_diode { block master net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne "lrc_slice" } { continue }
  set box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]

    if { [$iterm isInputSignal] } {
      # Below a south pin, above a north pin
      if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
        set y [expr { [$box yMin] - 2 * $row_height }]
      } else {
        set y [expr { [$box yMax] + $row_height }]
      }
      add_diode $block $diode_master $net $x $y "antenna_slice_$count"
      incr count
      continue
    }

    # Gates the slice output drives
    foreach load [$net getITerms] {
      if { $load eq $iterm || ![$load isInputSignal] } { continue }
      set gate [$load getInst]
      if { [[$gate getMaster] isBlock] } { continue }
      lassign [$gate getLocation] gx gy
      add_diode $block $diode_master $net [expr { $gx - $diode_width }] $gy "antenna_slice_$count"
      incr count
    }
  }
}
utl::info FLW 980 "Placed $count antenna diodes at the slice boundaries."

global_connect
detailed_placement
check_placement -verbose
