source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# One mode and one corner a session: with several corners loaded, a
# divided clock takes the slow corner's latency at the fast one too.
set mode $::env(TIMING_MODE)
set corner [lindex $::env(CORNERS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/extract.tcl
# The stock 6_final.spef is extracted with the platform's cut resistances,
# a quarter to a third of the wire resistance, so the first session's
# extraction takes its place for the clock report, flat timing, the reset
# sweep and power.
time_on_extracted_wires final_${mode}_$corner \
  [expr { $mode eq "func" && $corner eq "slow" ? "$::env(RESULTS_DIR)/6_final.spef" : "" }]

# The port budgets count from the mean clock arrival, so the constraints
# are read once the wires are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set_propagated_clock [all_clocks]

set summary [open $::env(REPORTS_DIR)/final_${mode}_$corner.txt w]
puts $summary "mode $mode corner $corner"

# SLACK
proc worst_of { paths } {
  if { [llength $paths] == 0 } { return none }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}
set setup [find_timing_paths -path_delay max -group_path_count 1]
set hold [find_timing_paths -path_delay min -group_path_count 1]
puts $summary "setup_wns [worst_of $setup]"
puts $summary "setup_tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns [worst_of $hold]"
puts $summary "hold_tns [format %.3f [total_negative_slack -min]]"

# WORST ENDPOINTS
# For the comparison with sign-off, endpoint by endpoint
set ends [open $::env(REPORTS_DIR)/final_${mode}_${corner}_ends.tsv w]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $ends "$check\t[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
  }
}
close $ends

foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_delay max -to $clock -group_path_count 1]
  set hold [find_timing_paths -path_delay min -to $clock -group_path_count 1]
  puts $summary "clock $name setup_wns [worst_of $setup] hold_wns [worst_of $hold]"
}

# CLOCK INSERTION
# Latency of the rising edge at every register, SRAM and slice clock pin
# from the clock's source. A pin counts once, for the generated clock
# that reaches it before its master does.
proc arrival { pin } {
  set time [get_property $pin arrival_max_rise]
  if { $time eq "" || $time eq "INF" || abs($time) > 1e6 } { return "" }
  return $time
}
proc range_of { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "min %.3f max %.3f spread %.3f" $low $high [expr { $high - $low }]]
}
set clocks [concat \
  [lsearch -all -inline -not [lmap clock [all_clocks] { expr { [get_property $clock is_generated] ? $clock : "-" } }] -] \
  [lsearch -all -inline -not [lmap clock [all_clocks] { expr { [get_property $clock is_generated] ? "-" : $clock } }] -]]
set counted [dict create]
set slice_pins {}
set all_latencies {}
foreach clock $clocks {
  if { [$clock is_virtual] } { continue }
  set name [get_name $clock]
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    if { [dict exists $counted $pin_name] } { continue }
    dict set counted $pin_name $name
    set time [arrival $pin]
    if { $time eq "" } { continue }
    set time [expr { $time - [lindex [$clock waveform] 0] }]
    if { [get_property [get_cells -of_objects $pin] ref_name] eq "lrc_slice" } {
      lappend slice_pins [list $pin_name $name $time]
      continue
    }
    lappend latencies $time
  }
  if { [llength $latencies] == 0 } { continue }
  lappend all_latencies {*}$latencies
  puts $summary "insertion $name pins [llength $latencies] [range_of $latencies]"
}
# SLICES
# A slice's registers lie behind its clock pin by the slice's own tree,
# which the slice's final report of the same mode and corner gives.
if { [llength $slice_pins] > 0 } {
  set slice_variant [expr { [info exists ::env(SLICE_VARIANT)] ? $::env(SLICE_VARIANT) : "base" }]
  set slice_report $::env(FLOW_BUILD)/lrc_slice/reports/ihp-sg13g2/lrc_slice/$slice_variant/final_${mode}_$corner.txt
  set handle [open $slice_report]
  set inner {}
  foreach line [split [read $handle] \n] {
    if { [regexp {^insertion \S+ pins \d+ min (\S+) max (\S+)} $line -> low high] } {
      set inner [list $low $high]
    }
  }
  close $handle
  if { [llength $inner] != 2 } {
    utl::error FLW 976 "No insertion line in $slice_report."
  }
  lassign $inner inner_low inner_high
  set slice_capture [dict create]
  foreach entry $slice_pins {
    lassign $entry pin_name clock time
    set instance [lindex [split $pin_name /] 0]
    set low [expr { $time + $inner_low }]
    set high [expr { $time + $inner_high }]
    dict set slice_capture $instance [list $low $high]
    lappend all_latencies $low $high
    puts $summary [format "slice_insertion %s %s pin %.3f registers min %.3f max %.3f" $instance $clock $time $low $high]
  }

  # Gearbox: clk_phy launch registers in the top against the clk_core
  # capture registers of the slice they feed
  set worst 0.0
  dict for {instance capture} $slice_capture {
    lassign $capture capture_low capture_high
    set inputs [get_pins -quiet $instance/gb_*]
    if { [llength $inputs] == 0 } { continue }
    set launches {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"] {
        set time [arrival $clock_pin]
        if { $time ne "" } { lappend launches $time }
      }
    }
    if { [llength $launches] == 0 } { continue }
    set skew [expr { max([tcl::mathfunc::max {*}$launches] - $capture_low, $capture_high - [tcl::mathfunc::min {*}$launches]) }]
    set worst [expr { max($worst, $skew) }]
    puts $summary [format "gearbox %s launch %s capture min %.3f max %.3f skew %.3f" $instance \
      [range_of $launches] $capture_low $capture_high $skew]
  }
  puts $summary [format "gearbox_skew_max %.3f" $worst]
}
if { [llength $all_latencies] > 0 } {
  puts $summary [format "insertion_all %s" [range_of $all_latencies]]
}

# FORWARDED CLOCKS
# Each forwarded clock pin against the mean clock arrival at the port
# registers of its interface
foreach {port prefix} {clk_core_out axi_ clk_cfg_out cfg_} {
  set port_pin [sta::find_pin $port]
  if { $port_pin eq "NULL" || $port_pin eq "" } { continue }
  set pin_time [arrival $port_pin]
  set times {}
  set registers [concat \
    [get_fanin -to [get_ports -quiet -filter "direction == output" ${prefix}*] -startpoints_only -flat] \
    [get_fanout -from [get_ports -quiet -filter "direction == input" ${prefix}*] -endpoints_only -flat]]
  foreach pin $registers {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_clock"] {
      set time [arrival $clock_pin]
      if { $time ne "" } { lappend times $time }
    }
  }
  if { $pin_time eq "" || [llength $times] == 0 } { continue }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts $summary [format "forwarded %s pin %.3f port_registers %d mean %.3f gap %.3f" $port $pin_time \
    [llength $times] $mean [expr { $pin_time - $mean }]]
}

# WORST PATHS
set paths_file $::env(REPORTS_DIR)/final_paths_${mode}_$corner.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 3 > $paths_file
report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded -digits 3 >> $paths_file
report_clock_skew -setup -digits 3 >> $paths_file
report_clock_skew -hold -digits 3 >> $paths_file

# ROUTING
# A net with two or more terminals and no wire is unrouted
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } { continue }
  set terminals [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $terminals > 1 && [$net getWire] eq "NULL" } {
    incr unrouted
    if { $unrouted <= 20 } { utl::warn FLW 970 "Unrouted net [$net getName]." }
  }
}
puts $summary "unrouted_nets $unrouted"
close $summary
