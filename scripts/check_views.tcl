set check check_views
set ::env(MODE) func
source [file join [file dirname [info script]] timing_common.tcl]

# INPUTS
set level [setting LEVEL]
set side [setting SIDE]
set netlist [setting NETLIST]
set sdc [setting SDC $root/constraints/${level}_func.sdc]
set budgets $out/${level}_${corner}_netlist.budgets
if { $level ni {lrc_slice lrc_top} } {
  stop "unknown level $level"
}
if { $side ni {netlist model} } {
  stop "unknown side $side (netlist or model)"
}
require_files [list $netlist $sdc]

# Budgets of every port in ns from the rising edge at the root clock pin, which is the frame of the
# model's arcs: {port {kind value}}, kind setup or hold for inputs, late or early (clock to output)
# for outputs, and clock for a forwarded clock's arrival.
proc measure_ports { root_clock period } {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if { $name eq $root_clock } continue
    set late [worst_slack -from $port -path_delay max]
    set early [worst_slack -from $port -path_delay min]
    if { $late ne "" } {
      dict set found $name setup [expr { $period - $late }]
    }
    if { $early ne "" } {
      dict set found $name hold [expr { -$early }]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if { [sta::is_clock $pin] } {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival ne "" && abs($arrival) < 1e6 } {
        dict set found $name clock $arrival
      }
      continue
    }
    set late [worst_slack -to $port -path_delay max]
    set early [worst_slack -to $port -path_delay min]
    if { $late ne "" } {
      dict set found $name late [expr { $period - $late }]
    }
    if { $early ne "" } {
      dict set found $name early $early
    }
  }
  return $found
}

# Worst slack of the timed paths through a port, empty where none is timed
proc worst_slack { args } {
  set slacks {}
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if { $slack ne "" && abs($slack) < 1e6 } {
      lappend slacks $slack
    }
  }
  expr { [llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "" }
}

# Every data port gets a delay of 0 on the root clock and the uncertainties go to 0, so that a slack
# is the period less the budget (setup, late) or the budget itself (hold, early).
proc root_frame { root_clock } {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set inputs [lmap port [get_ports -filter "direction == input"] {
    expr { [get_full_name $port] eq $root_clock ? [continue] : $port }
  }]
  set outputs [lmap port [get_ports -filter "direction == output"] {
    expr { [sta::is_clock [sta::find_pin [get_full_name $port]]] ? [continue] : $port }
  }]
  set_input_delay 0 -clock $root_clock $inputs
  set_output_delay 0 -clock $root_clock $outputs
}

proc write_budgets { file ports { header "" } } {
  set handle [open $file w]
  if { $header ne "" } {
    puts $handle $header
  }
  dict for {name values} $ports {
    puts $handle "port $name [join [lmap {kind value} $values { format "%s %.5f" $kind $value }] " "]"
  }
  close $handle
}

# NETLIST SIDE
# The routed netlist with the SPEF of the views and the block's SDC as the views were written:
# driving cells left out, clocks propagated.
if { $side eq "netlist" } {
  set spef [setting SPEF]
  require_files [list $spef]
  read_libraries
  if { $level eq "lrc_top" } {
    set slice_model [setting SLICE_MODEL]
    require_files [list $slice_model]
    read_liberty $slice_model
  }
  read_verilog $netlist
  if { [catch { link_design $level } message] } {
    stop "link: $message"
  }
  read_wires $spef
  set missing [unannotated_drivers]
  if { [llength $missing] } {
    stop "[llength $missing] drivers with loads have no parasitics in $spef, first [lindex $missing 0]"
  }

  # The SDC's port delays are skipped, since the timer can't take back one with a reference pin. Its
  # maximum delays (the resets) are skipped too: Liberty has no arc for them, and the model gives the
  # plain setup of those paths instead.
  set ::env(LRC_VIEWS) 1
  set skipped {set_input_delay set_output_delay set_max_delay}
  foreach command $skipped {
    rename $command sdc_$command
    proc $command { args } {}
  }
  read_constraints $sdc
  foreach command $skipped {
    rename $command ""
    rename sdc_$command $command
  }

  set root_clock [expr { $level eq "lrc_top" ? "clk_phy" : "clk_core" }]
  set period [get_property [get_clocks $root_clock] period]
  root_frame $root_clock
  set ports [measure_ports $root_clock $period]
  write_budgets $budgets $ports "root $root_clock $period"
  say "$level $corner netlist: [dict size $ports] ports with budgets, in $budgets"
  finish "check_views $level $corner netlist" $out/${level}_${corner}_netlist.rpt
}

# MODEL SIDE
# The model alone in a wrapper with the netlist's ports, the root clock at its pin, and the SDC's
# port load and derates, as a level above reads it.
require_files [list $budgets]
set reference {}
set handle [open $budgets]
while { [gets $handle line] >= 0 } {
  switch -- [lindex $line 0] {
    root { lassign [lrange $line 1 end] root_clock period }
    port { dict set reference [lindex $line 1] [lrange $line 2 end] }
  }
}
close $handle
if { ![info exists root_clock] } {
  stop "$budgets has no root line"
}

set handle [open $netlist]
set header [read $handle 200000]
close $handle
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;\s*$} \
  [string range $header 0 [string first "\n wire" $header]]]
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
if { ![llength $names] } {
  stop "no port declarations found at the head of $netlist"
}
set wrapper $out/${level}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join $names ", "]);"
puts $handle [join $declarations \n]
puts $handle " $level u_model ([join [lmap name $names { string cat ".$name" "($name)" }] ", "]);"
puts $handle "endmodule"
close $handle

set model_file [setting MODEL]
require_files [list $model_file]
read_liberty $model_file
read_verilog $wrapper
if { [catch { link_design ${level}_wrapper } message] } {
  stop "link: $message"
}
create_clock -name $root_clock -period $period [get_ports $root_clock]
set_propagated_clock [get_clocks $root_clock]

# SDC lines of the given command, run on their own
proc sdc_lines { sdc command } {
  set handle [open $sdc]
  set count 0
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*(\S+)} $line -> first] && $first eq $command } {
      uplevel #0 $line
      incr count
    }
  }
  close $handle
  return $count
}
if { [sdc_lines $sdc set_load] == 0 || [sdc_lines $sdc set_timing_derate] == 0 } {
  stop "$sdc sets no port load or no derates"
}
root_frame $root_clock
set model [measure_ports $root_clock $period]
write_budgets $out/${level}_${corner}_model.budgets $model

# COMPARISON
# Ports that the block's SDC leaves untimed in functional mode and the model times anyway match
# MODEL_ONLY; they are listed and not judged.
set tolerance [setting TOLERANCE]
set model_only [setting MODEL_ONLY none]
set rows {}
set worst {}
set listed 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $model]]]] {
  set mine [expr { [dict exists $reference $name] ? [dict get $reference $name] : {} }]
  set theirs [expr { [dict exists $model $name] ? [dict get $model $name] : {} }]
  foreach kind {setup hold late early clock} {
    set in_netlist [dict exists $mine $kind]
    set in_model [dict exists $theirs $kind]
    if { !$in_netlist && !$in_model } continue
    if { !$in_netlist } {
      if { [string match $model_only $name] } {
        lappend rows [format "| %-24s | %-5s | %10s | %10s | %10s | %-10s |" $name $kind - [fmt [dict get $theirs $kind]] - \
          "model only"]
        incr listed
        continue
      }
      lappend rows [format "| %-24s | %-5s | %10s | %10s | %10s | %-10s |" $name $kind - [fmt [dict get $theirs $kind]] - FAIL]
      fail "$level $corner: $kind of $name is in the model and not in the netlist"
      continue
    }
    if { !$in_model } {
      lappend rows [format "| %-24s | %-5s | %10s | %10s | %10s | %-10s |" $name $kind [fmt [dict get $mine $kind]] - - FAIL]
      fail "$level $corner: $kind of $name is missing from the model"
      continue
    }
    set difference [expr { [dict get $theirs $kind] - [dict get $mine $kind] }]
    set result [expr { abs($difference) <= $tolerance ? "ok" : "FAIL" }]
    if { $result ne "ok" } {
      fail "$level $corner: $kind of $name [fmt [dict get $theirs $kind]] ns in the model against\
[fmt [dict get $mine $kind]] ns in the netlist, difference [format %+.3f $difference] ns, tolerance $tolerance"
    }
    lappend rows [format "| %-24s | %-5s | %10s | %10s | %10s | %-10s |" $name $kind [fmt [dict get $mine $kind]] \
      [fmt [dict get $theirs $kind]] [format %+.4f $difference] $result]
    if { ![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1]) } {
      dict set worst $kind [list $name $difference [dict get $mine $kind]]
    }
    dict incr counts $kind
  }
}

# REPORT
say "View check $level, corner $corner: [file tail $model_file] against [file tail $netlist] with its SPEF"
say "Budgets in ns from the rising edge at $root_clock (period $period), tolerance $tolerance ns."
say ""
say [format "| %-7s | %6s | %-24s | %10s | %10s |" budget ports "largest difference at" "netlist ns" "difference"]
foreach kind {setup hold late early clock} {
  if { ![dict exists $worst $kind] } continue
  lassign [dict get $worst $kind] name difference value
  say [format "| %-7s | %6d | %-24s | %10s | %10s |" $kind [dict get $counts $kind] $name [fmt $value] \
    [format %+.4f $difference]]
}
if { ![dict size $worst] } {
  fail "$level $corner: no port budget compared"
}
if { $listed } {
  say "$listed budgets of ports matching $model_only are in the model only (untimed in the block's SDC)."
}
lappend report_lines "" [format "| %-24s | %-5s | %10s | %10s | %10s | %-10s |" port budget "netlist ns" "model ns" \
  difference result] {*}$rows
finish "check_views $level $corner" $out/${level}_${corner}.rpt
