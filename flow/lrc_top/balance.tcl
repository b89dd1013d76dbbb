# GEARBOX CLOCK BALANCE ON EXTRACTED WIRES
# The clock tree step delays each slice's clock pin by estimated wires,
# which read the top's tree later than extraction does. Here, on extracted
# wires at the slow corner, delay buffers in front of a slice clock pin
# come out while that narrows the gap between the gearbox launch
# registers and the slice's capture registers.
set slice_variant [expr { [info exists ::env(SLICE_VARIANT)] ? $::env(SLICE_VARIANT) : "base" }]
set slice_report $::env(FLOW_BUILD)/lrc_slice/reports/ihp-sg13g2/lrc_slice/$slice_variant/final_func_slow.txt
set handle [open $slice_report]
foreach line [split [read $handle] \n] {
  regexp {^insertion clk_core pins \d+ min (\S+) max (\S+)} $line -> inner_low inner_high
}
close $handle
if { ![info exists inner_high] } {
  utl::error FLW 983 "No slice insertion in $slice_report."
}

proc slow_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}
proc gap { launch_low launch_high capture_low capture_high } {
  return [expr { max($launch_high - $capture_low, $capture_high - $launch_low) }]
}

set removed 0
foreach slice [get_cells -filter "ref_name == lrc_slice"] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk_core]
  set launches {}
  foreach start [get_fanin -to [get_pins $name/gb_*] -startpoints_only -flat] {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"] {
      lappend launches [slow_arrival $pin]
    }
  }
  if { [llength $launches] == 0 } { continue }
  set launch_low [tcl::mathfunc::min {*}$launches]
  set launch_high [tcl::mathfunc::max {*}$launches]
  set pin_time [slow_arrival $clock_pin]

  # Delay buffers in front of the pin, nearest first
  set chain {}
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set inst [$driver getInst]
    if { ![string match slice_clock_delay* [$inst getName]] } { break }
    set input [$inst findITerm A]
    lappend chain [list $inst [expr { $pin_time - [slow_arrival [sta::db_to_sta_pin $input]] }]]
    set pin_time [slow_arrival [sta::db_to_sta_pin $input]]
    set net [$input getNet]
  }

  set pin_time [slow_arrival $clock_pin]
  set before [gap $launch_low $launch_high [expr { $pin_time + $inner_low }] [expr { $pin_time + $inner_high }]]
  set shift 0.0
  foreach entry $chain {
    lassign $entry inst step
    set now [gap $launch_low $launch_high [expr { $pin_time - $shift + $inner_low }] [expr { $pin_time - $shift + $inner_high }]]
    set next [gap $launch_low $launch_high [expr { $pin_time - $shift - $step + $inner_low }] [expr { $pin_time - $shift - $step + $inner_high }]]
    if { $next >= $now } { break }
    remove_buffers [$inst getName]
    set shift [expr { $shift + $step }]
    incr removed
  }
  lappend touched [[sta::sta_to_db_pin $clock_pin] getNet]
  set after [gap $launch_low $launch_high [expr { $pin_time - $shift + $inner_low }] [expr { $pin_time - $shift + $inner_high }]]
  utl::info FLW 984 [format "%s: launch %.3f to %.3f ns, gap %.3f ns, %.3f ns after %.3f ns less delay." \
    $name $launch_low $launch_high $before $after $shift]
}
utl::info FLW 985 "Removed $removed slice clock delay buffers."
