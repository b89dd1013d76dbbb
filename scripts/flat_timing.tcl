set check flat_timing
source [file join [file dirname [info script]] timing_common.tcl]

# INPUTS
set sdc [setting SDC $root/constraints/lrc_top_$mode.sdc]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF]
set top_stage [setting TOP_STAGE [file rootname [file tail $top_netlist]]]
set slice_stage [setting SLICE_STAGE [file rootname [file tail $slice_netlist]]]
set path_count [setting PATH_COUNT 10]
require_files [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef]

# LOAD
# Both levels as netlists, linked at the top, so the slices are timed through their own cells and wires.
lassign [read_flat_layout $top_netlist $top_spef $slice_netlist $slice_spef] slices lost_diodes

# CONSTRAINTS
read_constraints $sdc
set unannotated [unannotated_drivers]

# REPORT
say "Flat timing lrc_top with [llength $slices] slices, corner $corner, mode $mode"
say "Top: $top_stage ([file tail $top_netlist], [file tail $top_spef]). Slices: $slice_stage\
([file tail $slice_netlist], [file tail $slice_spef], read with -path at $slices)."
say "Constraints: [file tail $sdc], clocks propagated, the SDC's derates."
say "Parasitics: [llength $unannotated] loaded drivers without parasitics; $lost_diodes antenna diodes of the SPEF\
are not in the netlist and their pin load is left out.[wire_note]"

# Drivers left without parasitics are timed with pin loads alone, which is optimistic, so they fail the run.
if { [llength $unannotated] } {
  foreach pin [lrange $unannotated 0 19] {
    say "  no parasitics: $pin"
  }
  fail "$corner $mode: [llength $unannotated] drivers with loads have no parasitics"
}

# SLACK PER CLOCK
# Every constrained endpoint's worst path, grouped by the capture clock
proc name_of { object } {
  if { $object eq "" || $object eq "NULL" } {
    return "none"
  }
  get_name $object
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
  set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if { $slack eq "" || [string is alpha $slack] } continue
    set clock [name_of [get_property $path_end endpoint_clock]]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $table $check $clock] } {
      dict set table $check $clock [list $slack 0.0 0 0 $end_pin]
    }
    lassign [dict get $table $check $clock] worst total count failing worst_pin
    incr count
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
    if { $slack < $worst } {
      set worst $slack
      set worst_pin $end_pin
    }
    dict set table $check $clock [list $worst $total $count $failing $worst_pin]
    set start [get_full_name [get_property $path_end startpoint]]
    if { [in_slice $start] ne [in_slice $end_pin] } {
      dict lappend crossing $check [list $slack [name_of [get_property $path_end startpoint_clock]] $clock \
        $start $end_pin]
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
  if { ![dict exists $crossing $check] } {
    fail "$corner $mode: no constrained $label path crosses the slice boundary"
    continue
  }
  set rows [lsort -real -index 0 [dict get $crossing $check]]
  set failing [llength [lmap row $rows { expr { [lindex $row 0] < 0 ? 1 : [continue] } }]]
  say "[llength $rows] endpoints have their worst $label path across the boundary, $failing of them with negative slack."
  say [format "| %8s | %-9s | %-9s | %-62s | %-62s |" slack launch capture startpoint endpoint]
  foreach row [lrange $rows 0 [expr { $path_count - 1 }]] {
    lassign $row slack launch capture start end
    say [format "| %8s | %-9s | %-9s | %-62s | %-62s |" [fmt $slack] $launch $capture \
      [string range $start 0 61] [string range $end 0 61]]
  }
}

# CLOCK ARRIVALS
# Insertion at every register and SRAM clock pin of both levels, timed flat and without the OCV derates, as a
# check on the clock report, which adds the slice's own insertion to the top's arrival at the slice pin.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if { [llength [get_pins -quiet -of_objects $instance -filter "direction == output && is_clock"]] } continue
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } continue
  set clock [get_name [lindex $clocks 0]]
  set part [in_slice [get_full_name $pin]]
  if { $part eq "" } {
    set part top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach key [list [list $clock $part] [list $clock all]] {
    if { ![dict exists $arrivals $key] } {
      dict set arrivals $key [list $early $late 0 [get_full_name $pin]]
    }
    lassign [dict get $arrivals $key] low high count latest
    if { $late > $high } {
      set high $late
      set latest [get_full_name $pin]
    }
    dict set arrivals $key [list [expr { min($low, $early) }] $high [incr count] $latest]
  }
}
say ""
say "Clock insertion timed flat, without derates (ns from the root pin)"
say [format "| %-9s | %-8s | %6s | %7s | %7s | %6s | %-60s |" clock part sinks "min" "max" spread "latest sink"]
foreach key [lsort [dict keys $arrivals]] {
  lassign [dict get $arrivals $key] low high count latest
  say [format "| %-9s | %-8s | %6d | %7s | %7s | %6s | %-60s |" {*}$key $count [fmt $low] [fmt $high] \
    [fmt [expr { $high - $low }]] [string range $latest 0 59]]
}

finish "flat_timing $corner $mode" $out/flat_${corner}_$mode.rpt
