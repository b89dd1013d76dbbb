source [file join [file dirname [info script]] corner_spef.tcl]

set failures 0
set report_lines {}

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL $message"
  puts "$::check: could not run"
  exit 1
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    stop "$name is not set"
  }
  return $default
}

proc require_files { files } {
  foreach file $files {
    if { ![file readable $file] } {
      stop "$file cannot be read"
    }
  }
}

proc say { line } {
  lappend ::report_lines $line
  puts $line
}

proc fmt { value } {
  if { $value eq "" } { return "-" }
  format %.3f $value
}

# Summary line, report file and exit status. The make targets look for the summary line.
proc finish { title report } {
  say ""
  if { $::failures } {
    say "$title: $::failures failed"
  } else {
    say "$title: pass"
  }
  set handle [open $report w]
  puts $handle [join $::report_lines "\n"]
  close $handle
  exit [expr { $::failures ? 1 : 0 }]
}

# INPUTS
set corner [setting CORNER]
set mode [setting MODE]
set out [setting OUT]
set platform [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set root [file normalize [file join [file dirname [info script]] ..]]
if { $mode ni {func shift} } {
  stop "unknown mode $mode"
}
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if { ![dict exists $libraries $corner] } {
  stop "unknown corner $corner (slow or fast)"
}
lassign [dict get $libraries $corner] cell_corner sram_corner
set sram_sizes {16 48 64}
set cell_liberty $platform/lib/$cell_corner.lib
set sram_liberties [lmap size $sram_sizes { string cat $sram_dir/lib/RM_IHPSG13_1P_256x${size}_c2_bm_bist_$sram_corner.lib }]
require_files [concat $cell_liberty $sram_liberties]
file mkdir $out

# Cells and SRAMs of the corner, with their LEF views where the layout is read from DEF
proc read_libraries { {with_lef 0} } {
  global platform sram_dir sram_sizes cell_liberty sram_liberties
  if { $with_lef } {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach size $sram_sizes {
      read_lef $sram_dir/lef/RM_IHPSG13_1P_256x${size}_c2_bm_bist.lef
    }
  }
  read_liberty $cell_liberty
  foreach file $sram_liberties {
    read_liberty $file
  }
}

# The constraints of the mode with the clocks propagated from the root pin
proc read_constraints { sdc } {
  set ::clock_tree_built 1
  if { [catch { read_sdc $sdc } message] } {
    stop "$sdc: $message"
  }
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
}

# A SPEF at the session's corner, read once for the whole design or once
# for each instance path given
proc read_wires { spef { paths {} } } {
  if { [catch { corner_spef $spef $::corner $::out } file] } {
    stop $file
  }
  try {
    if { [llength $paths] == 0 } {
      read_spef $file
    }
    foreach path $paths {
      read_spef -path $path $file
    }
  } finally {
    if { $file ne $spef } {
      file delete $file
    }
  }
}

# For the reports: the corner's wire factor where one is set
proc wire_note {} {
  set scale [wire_scale $::corner]
  expr { $scale eq "" ? "" : " Wire capacitance x$scale at this corner (WIRE_CORNER_SCALE)." }
}

# Driver pins without parasitics whose net has a load. An SRAM output left open has no wire and is not listed.
proc unannotated_drivers {} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $listing -> count] } {
    stop "the parasitic annotation report could not be read"
  }
  set missing {}
  set in_list 0
  foreach line [split $listing "\n"] {
    if { [regexp {^Found \d+ unannotated} $line] } {
      set in_list 1
      continue
    }
    if { [regexp {^Found} $line] } {
      set in_list 0
      continue
    }
    if { !$in_list || [string trim $line] eq "" } continue
    set name [string trim $line]
    if { [llength [get_pins -quiet $name]] == 1 } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif { [llength [get_ports -quiet $name]] == 1 } {
      set net [get_nets -quiet $name]
    } else {
      stop "unannotated driver $name is neither a pin nor a port"
    }
    if { ![llength $net] } continue
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
      lappend missing $name
    }
  }
  if { [llength $missing] == 0 && $count > 0 } {
    puts "$count unannotated drivers drive no load"
  }
  return $missing
}

# Both levels linked at the top, each with its SPEF, the slices' read by instance path. It returns the slice
# instances and the number of antenna diodes left out.
proc read_flat_layout { top_netlist top_spef slice_netlist slice_spef } {
  read_libraries
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if { [catch { link_design lrc_top } message] } {
    stop "link: $message"
  }
  set slices [lsort [lmap cell [get_cells *] {
    expr { [get_property $cell ref_name] eq "lrc_slice" ? [get_full_name $cell] : [continue] }
  }]]
  if { [llength $slices] != 4 } {
    stop "expected 4 lrc_slice instances in the top, found [llength $slices]: $slices"
  }

  read_wires $top_spef
  read_wires $slice_spef $slices

  # The routed netlists leave out the physical-only cells, so the antenna diodes that the extraction
  # names are not in the design and their pin load (about 1 fF each) is lost. Any other cell of the
  # SPEF that the netlist lacks stops the run.
  set absent [absent_cells $top_spef ""]
  foreach slice $slices {
    dict for {master names} [absent_cells $slice_spef $slice/] {
      dict lappend absent $master {*}$names
    }
  }
  set lost_diodes 0
  dict for {master names} $absent {
    if { $master ne "sg13g2_antennanp" } {
      stop "[llength $names] cells of $master in the SPEF are not in the netlist, first [lindex $names 0]"
    }
    set lost_diodes [llength $names]
  }
  return [list $slices $lost_diodes]
}

proc absent_cells { spef prefix } {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set names {}
  set header [string range $text 0 [string first "\n*D_NET" $text]]
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
    dict set names $index $name
  }
  set masters {}
  foreach {line index master} [regexp -all -inline -line {^\*I \*(\d+):\S+ [IOB] \*D (\S+)} $text] {
    dict set masters $index $master
  }
  # The SPEF escapes every special character of a name. It is looked up with its brackets alone escaped,
  # which the router and OpenSTA both accept.
  set absent {}
  dict for {index master} $masters {
    set name $prefix[regsub -all {\\([^][])} [dict get $names $index] {\1}]
    if { ![llength [get_cells -quiet $name]] } {
      dict lappend absent $master $name
    }
  }
  return $absent
}
