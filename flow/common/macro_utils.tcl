# The flow sources hooks inside a procedure, so shared state is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

proc um { dbu_value } {
  return [expr { $dbu_value / double($::dbu) }]
}

proc dbu { um_value } {
  return [expr { round($um_value * $::dbu) }]
}

# The one macro whose instance name matches a pattern
proc find_macro { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 931 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Every macro of one master
proc macros_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 934 "No instance of $master_name."
  }
  return $found
}

# Edge of the placed macro that holds its signal pins
proc pin_side { inst } {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } { continue }
    set pin_box [$iterm getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set distance [dict create \
    west [expr { [tcl::mathfunc::max {*}$xs] - [$box xMin] }] \
    east [expr { [$box xMax] - [tcl::mathfunc::min {*}$xs] }] \
    south [expr { [tcl::mathfunc::max {*}$ys] - [$box yMin] }] \
    north [expr { [$box yMax] - [tcl::mathfunc::min {*}$ys] }]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# Macro edges in um
proc east_of { inst } {
  return [um [[$inst getBBox] xMax]]
}

# Next row boundary at or above y (um)
proc row_above { y } {
  return [expr { ceil($y / 3.78 - 1e-6) * 3.78 }]
}

# Orientation that puts the pins of a bottom-pin macro on a given edge
set ::pin_orient [dict create south R0 north MX east R90 west MXR90]

# Next site boundary at or right of x (um)
proc site_right { x } {
  return [expr { ceil($x / 0.48 - 1e-6) * 0.48 }]
}

proc site_left { x } {
  return [expr { floor($x / 0.48 + 1e-6) * 0.48 }]
}

# Place a macro with its lower-left corner at x y (um), moved up and right
# onto the site and row grid, pins toward the given edge, and fix it.
proc place_macro_at { inst x y side } {
  set x [site_right $x]
  set y [row_above $y]
  $inst setOrient [dict get $::pin_orient $side]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set placed [pin_side $inst]
  if { $placed ne $side } {
    utl::error FLW 932 "[$inst getName] has its pins on the $placed edge, not $side."
  }
  utl::info FLW 933 [format "%s at %.2f %.2f %s, pins %s" [$inst getName] $x $y [$inst getOrient] $side]
}

# Hard placement blockage along the pin edge of a macro
proc pin_side_keepout { inst depth } {
  set box [$inst getBBox]
  set d [dbu $depth]
  switch [pin_side $inst] {
    east { set area [list [$box xMax] [$box yMin] [expr { [$box xMax] + $d }] [$box yMax]] }
    west { set area [list [expr { [$box xMin] - $d }] [$box yMin] [$box xMin] [$box yMax]] }
    north { set area [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $d }]] }
    south { set area [list [$box xMin] [expr { [$box yMin] - $d }] [$box xMax] [$box yMin]] }
  }
  odb::dbBlockage_create $::block {*}$area
}

