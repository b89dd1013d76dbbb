set failures 0
set report_lines {}

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL $message"
  puts "check_abstract: could not run"
  exit 1
}

proc say { line } {
  lappend ::report_lines $line
  puts $line
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

# INPUTS
set level [setting LEVEL]
set lef [setting LEF]
set def [setting DEF]
set platform [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set supply_layer [setting SUPPLY_LAYER]
set top_obstruction [setting OBSTRUCTION_TOP]
set out [setting OUT]
set macro_lefs [concat [glob -nocomplain $sram_dir/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] \
  [expr { [info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "" }]]
foreach file [concat $lef $def $macro_lefs] {
  if { ![file readable $file] } {
    stop "$file cannot be read"
  }
}
file mkdir $out

# LOAD
# The routed level from its DEF, then the abstract as a master of its own
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach file $macro_lefs {
  read_lef $file
}
if { [catch { read_def $def } message] } {
  stop "$def: $message"
}
set block [ord::get_db_block]
read_lef $lef
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" || $master eq "" } {
  stop "$lef has no macro $level"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um { value } { format %.3f [expr { $value / double($::dbu) }] }

# SIZE
set die [$block getDieArea]
set die_width [expr { [$die xMax] - [$die xMin] }]
set die_height [expr { [$die yMax] - [$die yMin] }]
say "Abstract check $level: [file tail $lef] against [file tail $def]"
say "size: abstract [um [$master getWidth]] x [um [$master getHeight]] um, DEF die [um $die_width] x [um $die_height] um"
if { [$master getWidth] != $die_width || [$master getHeight] != $die_height } {
  fail "$level: abstract size differs from the die"
}

# Shapes as {layer edges x0 y0 x1 y1}, the edges being those of the outline that the shape touches
proc shape { box width height {x0 0} {y0 0} } {
  set edges {}
  set left [expr { [$box xMin] - $x0 }]
  set bottom [expr { [$box yMin] - $y0 }]
  set right [expr { [$box xMax] - $x0 }]
  set top [expr { [$box yMax] - $y0 }]
  if { $left == 0 } { lappend edges west }
  if { $right == $width } { lappend edges east }
  if { $bottom == 0 } { lappend edges south }
  if { $top == $height } { lappend edges north }
  list [[$box getTechLayer] getName] [join $edges ,] $left $bottom $right $top
}

# PINS
set abstract_pins {}
foreach term [$master getMTerms] {
  if { [$term getSigType] in {POWER GROUND} } continue
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if { [$box getTechLayer] eq "NULL" } continue
      lappend shapes [shape $box $die_width $die_height]
    }
  }
  dict set abstract_pins [$term getName] [lsort $shapes]
}
set layout_pins {}
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } continue
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [shape $box $die_width $die_height [$die xMin] [$die yMin]]
    }
  }
  dict set layout_pins [$term getName] [lsort $shapes]
}

set checked 0
set by_edge {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $abstract_pins] [dict keys $layout_pins]]]] {
  if { ![dict exists $abstract_pins $name] } {
    fail "$level: pin $name is in the DEF and not in the abstract"
    continue
  }
  if { ![dict exists $layout_pins $name] } {
    fail "$level: pin $name is in the abstract and not in the DEF"
    continue
  }
  set ours [dict get $abstract_pins $name]
  set theirs [dict get $layout_pins $name]
  if { ![llength $ours] } {
    fail "$level: pin $name has no shape in the abstract"
    continue
  }
  if { $ours ne $theirs } {
    lassign [lindex $ours 0] layer edges
    lassign [lindex $theirs 0] layout_layer layout_edges
    if { $layer ne $layout_layer || $edges ne $layout_edges } {
      fail "$level: pin $name is on $layer at the $edges edge in the abstract and on $layout_layer at the\
$layout_edges edge in the DEF"
    } else {
      fail "$level: pin $name has other shapes in the abstract than in the DEF"
    }
    continue
  }
  foreach item $ours {
    lassign $item layer edges
    if { $edges eq "" } {
      fail "$level: pin $name on $layer touches no edge"
    }
    dict incr by_edge "$edges $layer"
  }
  incr checked
}
say "signal pins: [dict size $abstract_pins] in the abstract, [dict size $layout_pins] in the DEF, $checked equal in\
name, layer and shape"
say [format "| %-8s | %-10s | %6s |" edge layer shapes]
foreach key [lsort [dict keys $by_edge]] {
  say [format "| %-8s | %-10s | %6d |" {*}$key [dict get $by_edge $key]]
}
if { !$checked } {
  fail "$level: no signal pin compared"
}

# SUPPLY PINS
foreach net {VDD VSS} {
  set term [$master findMTerm $net]
  if { $term eq "NULL" || $term eq "" } {
    fail "$level: the abstract has no $net pin"
    continue
  }
  set layers {}
  set count 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr count
    }
  }
  set layers [lsort -unique $layers]
  say "supply $net: $count shapes on [join $layers {, }]"
  if { $layers ne [list $supply_layer] } {
    fail "$level: $net pins on [join $layers {, }], not on $supply_layer alone"
  }
}

# OBSTRUCTIONS
# Every routing layer up to the top one named is blocked, and none above it.
set expected {}
set top_level [[$tech findLayer $top_obstruction] getRoutingLevel]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend expected [$layer getName]
  }
}
set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
say "obstructions on [join $blocked {, }]"
if { $blocked ne [lsort $expected] } {
  fail "$level: obstructions on [join $blocked {, }], expected [join [lsort $expected] {, }]"
}

# OPEN SUPPLY LAYER
# Where the supply layer lies above the obstructions, the abstract's supply pins must cover every
# shape of the level on it, and no signal may be routed there.
if { [[$tech findLayer $supply_layer] getRoutingLevel] > $top_level } {
  set pin_boxes {}
  foreach net {VDD VSS} {
    foreach pin [[$master findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend pin_boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $supply_layer } continue
        incr shapes
        set inside 0
        set name [$net getName]
        set x0 [expr { [$box xMin] - [$die xMin] }]
        set y0 [expr { [$box yMin] - [$die yMin] }]
        set x1 [expr { [$box xMax] - [$die xMin] }]
        set y1 [expr { [$box yMax] - [$die yMin] }]
        foreach pin_box [expr { [dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {} }] {
          lassign $pin_box px0 py0 px1 py1
          if { $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1 } {
            set inside 1
            break
          }
        }
        if { !$inside } {
          fail "$level: $supply_layer shape of $name at ([um $x0] [um $y0]) ([um $x1] [um $y1]) is not in its abstract pin"
        }
      }
    }
  }
  say "$supply_layer: $shapes supply shapes in the DEF, each within an abstract pin of its net"
  if { !$shapes } {
    fail "$level: no $supply_layer supply shape in the DEF"
  }
  set handle [open $def]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text $start]
  if { $start < 0 || $end < 0 } {
    stop "$def has no NETS section"
  }
  if { [string first " $supply_layer " [string range $text $start $end]] >= 0 } {
    fail "$level: a signal net is routed on $supply_layer"
  }
}

say ""
set title "check_abstract $level"
say [expr { $failures ? "$title: $failures failed" : "$title: pass" }]
set handle [open $out/${level}_abstract.rpt w]
puts $handle [join $report_lines \n]
close $handle
exit [expr { $failures ? 1 : 0 }]
