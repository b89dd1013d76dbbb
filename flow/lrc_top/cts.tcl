# GEARBOX CLOCK BALANCE
# The gearbox's clk_phy launch registers in the top and the clk_core
# capture registers in a slice must arrive together. The slice's registers
# lie behind its clock pin by the slice's own tree, which the tree builder
# does not balance for, so each slice clock pin is delayed by buffers
# until its capture registers centre on the launch registers that feed it.
# The slice's own insertion comes from its final report at the slow corner.
set slice_variant [expr { [info exists ::env(SLICE_VARIANT)] ? $::env(SLICE_VARIANT) : "base" }]
set slice_report $::env(FLOW_BUILD)/lrc_slice/reports/ihp-sg13g2/lrc_slice/$slice_variant/final_func_slow.txt
set handle [open $slice_report]
set inner {}
foreach line [split [read $handle] \n] {
  regexp {^insertion clk_core pins \d+ min (\S+) max (\S+)} $line -> inner_low inner_high
}
close $handle
if { ![info exists inner_high] } {
  utl::error FLW 981 "No slice insertion in $slice_report."
}
set inner_mid [expr { ($inner_low + $inner_high) / 2 }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step_cell sg13g2_buf_4

proc latest { pins } {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if { $time ne "" && $time ne "INF" && abs($time) < 1e6 } { lappend times $time }
  }
  return $times
}

source $::env(FLOW_ROOT)/flow/lrc_top/branch_balance.tcl
branch_balance $inner_mid {estimate_parasitics -placement}

foreach slice [get_cells -filter "ref_name == lrc_slice"] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk_core]
  set launches {}
  foreach start [get_fanin -to [get_pins $name/gb_*] -startpoints_only -flat] {
    lappend launches {*}[latest [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"]]
  }
  if { [llength $launches] == 0 } { continue }
  set launch_mid [expr { ([tcl::mathfunc::min {*}$launches] + [tcl::mathfunc::max {*}$launches]) / 2 }]
  set added 0
  for {set step 0} {$step < 8} {incr step} {
    set capture_mid [expr { [latest $clock_pin] + $inner_mid }]
    set late [expr { $launch_mid - $capture_mid }]
    if { $late < 0.06 } { break }
    set bbox [[sta::sta_to_db_pin $clock_pin] getBBox]
    insert_buffer -buffer_cell $step_cell -load_pins [list $clock_pin] \
      -location [list [expr { [$bbox xMin] / double($dbu) }] [expr { [$bbox yMin] / double($dbu) - 8.0 }]] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay_net
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 982 [format "%s: launch centre %.3f ns, capture centre %.3f ns after %d delay buffers." \
    $name $launch_mid [expr { [latest $clock_pin] + $inner_mid }] $added]
}

# FORWARDED CLOCK DRIVERS
# Port buffering leaves a single-strength buffer in front of each
# forwarded clock port, 0.38 ns of the 0.4 ns allowed against the port
# registers at the slow corner. A strong one takes its place.
foreach port {clk_core_out clk_cfg_out} {
  set driver [[[sta::sta_to_db_port [get_ports $port]] getNet] getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set inst [$driver getInst]
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    replace_cell [$inst getName] sg13g2_buf_16
    utl::info FLW 987 "$port is driven by [$inst getName], now a sg13g2_buf_16."
  }
}
estimate_parasitics -placement
