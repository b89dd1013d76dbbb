# Holds a routed level to the router's checks and its final timing report:
# every DRC marker, unrouted net and negative setup or hold slack fails,
# unless signoff/pending lists a row for it (flow/LEVEL:drc, :unrouted,
# :slack). A missing report or a line that cannot be read fails too.
set level $::env(LEVEL)
set reports $::env(REPORTS)
set logs $::env(LOGS)
set pending_file $::env(PENDING)
set results $::env(RESULTS)
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc read_file { path } {
  if { ![file readable $path] } {
    fail "no file $path"
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# PENDING ROWS
set listed {}
foreach line [split [read_file $pending_file] \n] {
  if { [regexp {^(\S+)\s+\S} $line -> key] } {
    lappend listed $key
  }
}
proc check { key value problem } {
  if { !$problem } {
    puts "PASS $key $value"
  } elseif { $key in $::listed } {
    puts "PENDING $key $value"
  } else {
    fail "$key $value"
  }
}

# ROUTER
# The last count of the detailed router, after every repair that routed
# again, and the markers it left in its report
set route_log [read_file $logs/5_2_route.log]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if { [llength $counts] == 0 } {
  fail "flow/$level:drc no violation count in $logs/5_2_route.log"
} else {
  set drc [lindex $counts end]
  set markers [regexp -all -line {^\s*violation type:} [read_file $reports/5_route_drc.rpt]]
  check flow/$level:drc "router count $drc, report markers $markers" [expr { $drc > 0 || $markers > 0 }]
}
if { [string first "Design has unrouted nets" $route_log] >= 0 } {
  fail "flow/$level:unrouted the router stopped on unrouted nets"
}

# FINAL REPORTS
set summaries [lsort [glob -nocomplain $reports/final_*_*.txt]]
set summaries [lsearch -all -inline -not $summaries *final_paths_*]
if { [llength $summaries] == 0 } {
  fail "flow/$level:slack no final timing report in $reports"
}
set layout $results/6_final.odb
foreach summary $summaries {
  if { ![file exists $layout] || [file mtime $summary] < [file mtime $layout] } {
    fail "flow/$level [file tail $summary] is older than [file tail $layout]"
  }
  set figures [dict create]
  foreach line [split [read_file $summary] \n] {
    if { $line eq "" } { continue }
    if { [regexp {^(mode|setup_wns|setup_tns|hold_wns|hold_tns|unrouted_nets) (\S+)} $line -> name value] } {
      dict set figures $name $value
    } elseif { ![regexp {^(mode|clock|insertion|insertion_all|slice_insertion|gearbox|gearbox_skew_max|forwarded) } $line] } {
      fail "flow/$level unparsed line in [file tail $summary]: $line"
    }
  }
  set label [file rootname [file tail $summary]]
  foreach name {setup_wns setup_tns hold_wns hold_tns unrouted_nets} {
    if { ![dict exists $figures $name] } {
      fail "flow/$level no $name in [file tail $summary]"
      dict set figures $name missing
    }
  }
  set unrouted [dict get $figures unrouted_nets]
  check flow/$level:unrouted "$label $unrouted nets" [expr { ![string is integer -strict $unrouted] || $unrouted > 0 }]
  foreach name {setup_wns hold_wns} {
    set value [dict get $figures $name]
    if { $value eq "none" } { continue }
    check flow/$level:slack "$label $name $value" [expr { ![string is double -strict $value] || $value < 0 }]
  }
}

if { $failures > 0 } {
  puts "check_route $level: $failures failures"
  exit 1
}
puts "check_route $level: passed"
