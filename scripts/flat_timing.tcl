set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc stop { message } {
  puts "FAIL $message"
  puts "flat_timing: could not run"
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

# INPUTS
set corner [setting CORNER]
set mode [setting MODE]
set out [setting OUT]
set platform [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc [setting SDC $root/constraints/lrc_top_$mode.sdc]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF]
set top_stage [setting TOP_STAGE [file rootname [file tail $top_netlist]]]
set slice_stage [setting SLICE_STAGE [file rootname [file tail $slice_netlist]]]
set path_count [setting PATH_COUNT 10]
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
if { ![dict exists $libraries $corner] } {
  stop "unknown corner $corner (slow or fast)"
}
if { $mode ni {func shift} } {
  stop "unknown mode $mode"
}
lassign [dict get $libraries $corner] cell_corner sram_corner
foreach file [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef] {
  if { ![file readable $file] } {
    stop "$file cannot be read"
  }
}
file mkdir $out

# LOAD
# Both levels as netlists, linked at the top, so the slices are timed through their own cells and wires.
read_liberty $platform/lib/$cell_corner.lib
foreach size {16 48 64} {
  read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x${size}_c2_bm_bist_$sram_corner.lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
if { [catch { link_design lrc_top } message] } {
  stop "link: $message"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == lrc_slice" *] { get_full_name $cell }]]
if { [llength $slices] != 4 } {
  stop "expected 4 lrc_slice instances in the top, found [llength $slices]: $slices"
}

# PARASITICS
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  set unannotated ""
}

# CONSTRAINTS
set ::clock_tree_built 1
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc: $message"
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# REPORT
set report_lines {}
proc say { line } {
  lappend ::report_lines $line
  puts $line
}

proc fmt { value } {
  if { $value eq "" } { return "-" }
  format %.3f $value
}

say "Flat timing lrc_top with [llength $slices] slices, corner $corner, mode $mode"
say "Top: $top_stage ([file tail $top_netlist], [file tail $top_spef]). Slices: $slice_stage\
([file tail $slice_netlist], [file tail $slice_spef], read with -path at $slices)."
say "Constraints: [file tail $sdc], clocks propagated, the SDC's derates."
say ""
say "Parasitic annotation"
foreach line [split [string trim $annotation] "\n"] {
  say "  $line"
}

# SLACK PER CLOCK
# Every constrained endpoint's worst path, grouped by the capture clock
proc launch_clock { path_end } {
  set path [$path_end path]
  while { [set previous [$path start_path]] ne "NULL" && $previous ne "" } {
    set path $previous
  }
  if { [regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock] } {
    return $clock
  }
  return "-"
}

proc start_pin { path_end } {
  set path [$path_end path]
  while { [set previous [$path start_path]] ne "NULL" && $previous ne "" } {
    set path $previous
  }
  get_full_name [$path pin]
}

proc in_slice { pin } {
  foreach slice $::slices {
    if { [string first $slice/ $pin] == 0 } {
      return $slice
    }
  }
  return ""
}

# Paths whose start and end lie on different sides of a slice edge are kept for the boundary table.
set table {}
set crossing {}
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if { [$path_end is_unconstrained] } continue
    set target [$path_end target_clk]
    set clock [expr { $target eq "NULL" || $target eq "" ? "none" : [get_name $target] }]
    set slack [expr { [$path_end slack] * 1e9 }]
    if { ![dict exists $table $check $clock] } {
      dict set table $check $clock [list $slack 0.0 0 0 [get_full_name [$path_end pin]]]
    }
    lassign [dict get $table $check $clock] worst total count failing worst_pin
    incr count
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
    if { $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name [$path_end pin]]
    }
    dict set table $check $clock [list $worst $total $count $failing $worst_pin]
    set end_pin [get_full_name [$path_end pin]]
    set start [start_pin $path_end]
    if { [in_slice $start] ne [in_slice $end_pin] } {
      dict lappend crossing $check [list $slack [launch_clock $path_end] $clock \
        [expr { [$path_end clk_skew] * 1e9 }] $start $end_pin]
    }
  }
}
if { ![dict size $table] } {
  stop "no constrained endpoint found"
}

say ""
say "Slack per capture clock (ns)"
say [format "| %-7s | %-12s | %9s | %8s | %9s | %9s | %-60s |" check clock endpoints WNS TNS failing "worst endpoint"]
foreach check {max min} {
  set label [expr { $check eq "max" ? "setup" : "hold" }]
  if { ![dict exists $table $check] } {
    fail "$corner $mode: no $label checks found"
    continue
  }
  dict for {clock figures} [dict get $table $check] {
    lassign $figures worst total count failing worst_pin
    say [format "| %-7s | %-12s | %9d | %8s | %9s | %9d | %-60s |" $label $clock $count [fmt $worst] [fmt $total] \
      $failing [string range $worst_pin 0 59]]
    if { $worst < 0 } {
      fail "$corner $mode: $label WNS [fmt $worst] ns, TNS [fmt $total] ns on $clock ($failing endpoints)"
    }
  }
}

# PATHS ACROSS THE SLICE BOUNDARY
# The worst path of each endpoint only: a crossing path to an endpoint whose worst path stays on one side is not listed.
foreach check {max min} {
  set label [expr { $check eq "max" ? "setup" : "hold" }]
  say ""
  say "Worst $label paths across the slice boundary"
  say [format "| %8s | %-9s | %-9s | %6s | %-55s | %-55s |" slack launch capture skew startpoint endpoint]
  if { ![dict exists $crossing $check] } {
    fail "$corner $mode: no constrained $label path crosses the slice boundary"
    continue
  }
  set rows [lsort -real -index 0 [dict get $crossing $check]]
  say "  [llength $rows] endpoints have their worst $label path across the boundary"
  foreach row [lrange $rows 0 [expr { $path_count - 1 }]] {
    lassign $row slack launch capture skew start end
    say [format "| %8s | %-9s | %-9s | %6s | %-55s | %-55s |" [fmt $slack] $launch $capture [fmt $skew] \
      [string range $start 0 54] [string range $end 0 54]]
  }
}

if { $unannotated eq "" } {
  fail "$corner $mode: the parasitic annotation report could not be read"
} elseif { $unannotated > 0 } {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  say ""
  foreach line [split [string trim $listing] "\n"] {
    say "  $line"
  }
  fail "$corner $mode: $unannotated drivers have no parasitics"
}

say ""
if { $failures } {
  say "flat_timing $corner $mode: $failures failed"
} else {
  say "flat_timing $corner $mode: pass"
}
set handle [open $out/flat_${corner}_$mode.rpt w]
puts $handle [join $report_lines "\n"]
close $handle
exit [expr { $failures ? 1 : 0 }]
