# GEARBOX CLOCK BALANCE ON EXTRACTED WIRES
# The clock tree step balances each slice's clock pin on estimated wires,
# and routing moves the top's tree and the slice pins apart by up to
# 0.3 ns. Here, on extracted wires at the slow corner, delay buffers in
# front of a slice clock pin come out, or more go in, while that narrows
# the gap between the gearbox launch registers and the slice's capture
# registers. The nets whose pins change are routed again by the hold fix.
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

# A delay buffer right in front of a slice clock pin; returns it
proc pin_delay_buffer { clock_pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bbox [[sta::sta_to_db_pin $clock_pin] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
    -location [list [expr { [$bbox xMin] / double($dbu) }] [expr { [$bbox yMin] / double($dbu) - 8.0 }]] \
    -buffer_name slice_clock_delay -net_name slice_clock_delay_net
  return [[[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput] getInst]
}

# BRANCHES ON EXTRACTED WIRES
# Routing moves the branches apart again, so their head buffers are
# evened out first. New nets have no extracted wires until the touched
# nets are routed again, so each step reads them without wire.
set ::balance_cells {}
source $::env(FLOW_ROOT)/flow/lrc_top/branch_balance.tcl
lappend touched {*}[branch_balance [expr { ($inner_low + $inner_high) / 2 }] {}]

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
  set before [gap $launch_low $launch_high [expr { $pin_time + $inner_low }] [expr { $pin_time + $inner_high }]]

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

  # Fewer buffers while the capture registers are late
  set pin_time [slow_arrival $clock_pin]
  set shift 0.0
  set taken 0
  foreach entry $chain {
    lassign $entry inst step
    set now [gap $launch_low $launch_high [expr { $pin_time - $shift + $inner_low }] [expr { $pin_time - $shift + $inner_high }]]
    set next [gap $launch_low $launch_high [expr { $pin_time - $shift - $step + $inner_low }] [expr { $pin_time - $shift - $step + $inner_high }]]
    if { $next >= $now } { break }
    # The nets on either side merge, and the pin's net is routed again below.
    # The merged net is read without its wire until then, so the gap is
    # measured again, and a removal that widened it is taken back with a
    # buffer at the pin (top_route_40: 0.407 ns became 0.561 ns).
    remove_buffers [$inst getName]
    set pin_time_after [slow_arrival $clock_pin]
    set measured [gap $launch_low $launch_high [expr { $pin_time_after + $inner_low }] [expr { $pin_time_after + $inner_high }]]
    if { $measured >= $now } {
      lappend ::balance_cells [[pin_delay_buffer $clock_pin] getName]
      break
    }
    set shift [expr { $pin_time - $pin_time_after }]
    incr taken
    incr removed
  }

  # More buffers while they are early
  set added 0
  if { $shift == 0.0 } {
    for {set step 0} {$step < 6} {incr step} {
      set pin_time [slow_arrival $clock_pin]
      set now [gap $launch_low $launch_high [expr { $pin_time + $inner_low }] [expr { $pin_time + $inner_high }]]
      set old_net [[sta::sta_to_db_pin $clock_pin] getNet]
      set buffer [pin_delay_buffer $clock_pin]
      set pin_time [slow_arrival $clock_pin]
      set next [gap $launch_low $launch_high [expr { $pin_time + $inner_low }] [expr { $pin_time + $inner_high }]]
      if { $next >= $now } {
        remove_buffers [$buffer getName]
        break
      }
      lappend ::balance_cells [$buffer getName]
      lappend touched $old_net
      incr added
      incr removed
    }
  }
  lappend touched [[sta::sta_to_db_pin $clock_pin] getNet]
  set pin_time [slow_arrival $clock_pin]
  set after [gap $launch_low $launch_high [expr { $pin_time + $inner_low }] [expr { $pin_time + $inner_high }]]
  utl::info FLW 984 [format "%s: launch %.3f to %.3f ns, gap %.3f ns, %.3f ns after %d buffers out and %d in." \
    $name $launch_low $launch_high $before $after $taken $added]
}
utl::info FLW 985 "Changed $removed slice clock delay buffers."
