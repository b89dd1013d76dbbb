set check power
source [file join [file dirname [info script]] timing_common.tcl]
package require json
package require sha256

# INPUTS
set sdc [setting SDC $root/constraints/lrc_top_$mode.sdc]
set top_netlist [setting TOP_NETLIST]
set top_spef [setting TOP_SPEF]
set slice_netlist [setting SLICE_NETLIST]
set slice_spef [setting SLICE_SPEF]
set activity [setting ACTIVITY]
set scope [setting SCOPE]
set run_log [setting RUN_LOG]
set run_name [setting RUN]
set minimum_share [setting MIN_ANNOTATED]
require_files [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef $activity $run_log]

# SOURCE RUN
# The workload run must have passed, and the activity file must span its window exactly.
set handle [open $run_log]
set run_lines [regexp -all -inline -line {^(?:FIGURE|BENCH|POWER WINDOW) .*$} [read $handle]]
close $handle
if { "BENCH PASS" ni $run_lines } {
  stop "the workload run in $run_log did not pass"
}
if { ![regexp -line {^POWER WINDOW START (\d+) ps} [join $run_lines \n] -> window_start]
     || ![regexp -line {^POWER WINDOW END (\d+) ps} [join $run_lines \n] -> window_end] } {
  stop "no window in $run_log"
}
set handle [open $activity]
set header [read $handle 4096]
close $handle
if { ![regexp {\(TIMESCALE 1 ps\)} $header] || ![regexp {\(DURATION (\d+)\)} $header -> duration] } {
  stop "$activity has no duration in ps"
}
if { $duration != $window_end - $window_start } {
  stop "$activity lasts $duration ps, the window [expr { $window_end - $window_start }] ps"
}

# LOAD
lassign [read_flat_layout $top_netlist $top_spef $slice_netlist $slice_spef] slices lost_diodes
read_constraints $sdc
set unannotated [unannotated_drivers]

# ACTIVITY
if { [catch { read_saif -scope $scope $activity } message] } {
  stop "read_saif: $message"
}
with_output_to_variable listing { report_activity_annotation -report_annotated -report_unannotated }
if { ![regexp -line {^unannotated\s+(\d+)$} $listing -> missing_count] } {
  stop "the activity annotation report could not be read"
}
if { ![regexp -line {^saif\s+(\d+)$} $listing -> annotated_count] || $annotated_count == 0 } {
  stop "no pin has activity from $activity under $scope"
}

# Each leaf pin and port is counted in its part: the top's own cells and ports, the top's SRAM, and each
# slice's cells and SRAMs.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if { [llength $srams] != 25 } {
  stop "expected 25 SRAMs, found [llength $srams]"
}
set sram_names [lmap cell $srams { get_full_name $cell }]

proc part_of { pin } {
  set instance [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  set part top
  if { [regexp {^(u_slice\d)/} $pin -> slice] } {
    set part $slice
  }
  if { $instance in $::sram_names } {
    return "$part SRAM"
  }
  return "$part cells"
}

set section ""
foreach line [split $listing \n] {
  switch -regexp -matchvar match -- $line {
    {^Annotated pins:} { set section annotated }
    {^Unannotated pins:} { set section unannotated }
    {^\s*saif (\S+)$} {
      if { $section eq "annotated" } {
        incr annotated_in([part_of [lindex $match 1]])
      }
    }
    {^ (\S+)$} {
      if { $section eq "unannotated" } {
        incr missing_in([part_of [lindex $match 1]])
      }
    }
  }
}

# An SRAM clock pin must toggle at the clk_core period where the timer reads it, which shows that the file's
# time unit is taken right. The root pin itself would not show it: the timer gives a clock root its period.
set clock_period [get_property [get_clocks clk_core] period]
set clock_pin [get_pins -of_objects [lindex $srams 0] -filter "lib_pin_name == A_CLK"]
lassign [get_property $clock_pin activity] clock_density clock_duty clock_origin
set simulated_period [expr { $clock_density > 0 ? 2.0 / $clock_density * 1e9 : 0 }]

# PINS THE TIMER DOES NOT REACH
# The timer spreads activity forward from the inputs and across registers, and reads a pin's activity from
# the file only where that spread arrives. It does not cross an SRAM, so the SRAM read data and every cell fed
# only from it keep no activity. Their pins are listed, and the switching power of the nets that they drive
# is worked out here from the run's toggles and the extracted load, beside the figures.
set unreached {}
set unreached_drivers {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } continue
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if { $direction eq "internal" } continue
    if { [lindex [get_property $pin activity] 2] ne "unknown" } continue
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]}]
    dict incr unreached "[get_property $cell ref_name]/$port $direction"
    if { $direction eq "output" } {
      dict set unreached_drivers [get_full_name $pin] $pin
    }
  }
}

# Toggles in the file of the pins named, by the full name that the timer uses
proc saif_toggles { file pins } {
  set toggles {}
  set handle [open $file]
  set blocks {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\(INSTANCE (\S+)$} $line -> name] } {
      lappend blocks [regsub -all {\\(.)} $name {\1}]
    } elseif { $line eq "(NET" } {
      lappend blocks NET
    } elseif { $line eq ")" } {
      set blocks [lrange $blocks 0 end-1]
    } elseif { [regexp {^\((\S+) .*\(TC (\d+)\)\)$} $line -> name count] } {
      set pin [join [concat [lrange $blocks 2 end-1] [regsub -all {\\(.)} $name {\1}]] /]
      if { [dict exists $pins $pin] } {
        dict set toggles $pin $count
      }
    }
  }
  close $handle
  return $toggles
}
set toggles [saif_toggles $activity $unreached_drivers]
set volts [expr { [regexp {_(\d+)p(\d+)V_} [file tail $cell_liberty] -> whole fraction] ? "$whole.$fraction" : 0 }]
set left_out 0.0
set unreached_by_master {}
dict for {name pin} $unreached_drivers {
  if { ![dict exists $toggles $name] } {
    stop "$name has no toggle count in $activity"
  }
  set density [expr { [dict get $toggles $name] / ($duration * 1e-12) }]
  dict lappend unreached_by_master [get_property [get_cells -of_objects $pin] ref_name] $density
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } continue
  set load [$net capacitance [sta::cmd_scene] max]
  set left_out [expr { $left_out + 0.5 * $load * $volts * $volts * $density }]
}

# POWER
# Each report goes through a file, since a report of instances does not reach a variable.
proc power_report { args } {
  set file $::out/power.json
  report_power {*}$args -format json -digits 6 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  if { [string trim $text] eq "" } {
    stop "report_power $args wrote nothing"
  }
  json::json2dict $text
}

set design [power_report]
set figures {}
foreach row [power_report -instances [get_cells $slices]] {
  dict set figures "[dict get $row name] all" $row
}
foreach row [power_report -instances $srams] {
  set name [dict get $row name]
  set part [expr { [regexp {^(u_slice\d)/} $name -> slice] ? "$slice SRAM" : "top SRAM" }]
  foreach column {internal switching leakage total} {
    set sum [expr { [dict exists $figures $part $column] ? [dict get $figures $part $column] : 0.0 }]
    dict set figures $part $column [expr { $sum + [dict get $row $column] }]
  }
}
foreach column {internal switching leakage total} {
  set rest [dict get $design Total $column]
  foreach slice $slices {
    dict set figures "$slice cells" $column \
      [expr { [dict get $figures "$slice all" $column] - [dict get $figures "$slice SRAM" $column] }]
    set rest [expr { $rest - [dict get $figures "$slice all" $column] }]
  }
  set rest [expr { $rest - [dict get $figures "top SRAM" $column] }]
  dict set figures "top cells" $column $rest
  dict set figures "top all" $column [expr { $rest + [dict get $figures "top SRAM" $column] }]
  dict set figures "block all" $column [dict get $design Total $column]
}

# The internal power of a cell whose output the timer does not reach is taken at the energy per output toggle
# of up to 200 other cells of its master. A master with no other cell stays unestimated.
set left_out_internal 0.0
set unestimated {}
dict for {master densities} $unreached_by_master {
  set others {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if { [llength $output] != 1 } continue
    lassign [get_property $output activity] density duty origin
    if { $origin eq "unknown" || $density <= 0 } continue
    dict set others [get_full_name $cell] $density
    if { [dict size $others] == 200 } break
  }
  if { ![dict size $others] } {
    lappend unestimated $master
    continue
  }
  set internal 0.0
  set toggle_rate 0.0
  foreach row [power_report -instances [get_cells [dict keys $others]]] {
    set internal [expr { $internal + [dict get $row internal] }]
    set toggle_rate [expr { $toggle_rate + [dict get $others [dict get $row name]] }]
  }
  set left_out_internal [expr { $left_out_internal + $internal / $toggle_rate * [tcl::mathop::+ 0 {*}$densities] }]
}

# REPORT
proc digest { file } {
  string range [sha2::sha256 -hex -filename $file] 0 15
}
proc milliwatts { value } {
  format %.3f [expr { $value * 1e3 }]
}

say "Power of lrc_top with [llength $slices] slices, corner $corner ([file rootname [file tail $cell_liberty]],\
SRAMs [lindex [dict get $libraries $corner] 1]), mode $mode"
say "Layouts: top [file tail $top_netlist] and [file tail $top_spef] in [file dirname $top_netlist]\
(netlist sha256 [digest $top_netlist]), slice [file tail $slice_netlist] and [file tail $slice_spef] in\
[file dirname $slice_netlist] (netlist sha256 [digest $slice_netlist])."
say "Parasitics: [llength $unannotated] loaded drivers without parasitics; $lost_diodes antenna diodes of the SPEF\
are not in the netlist and their pin load is left out.[wire_note]"
say ""
say "Activity: $activity, scope $scope, [format %.3f [expr { $duration / 1e3 }]] ns from $window_start ps."
say "Source run: $run_name on both routed netlists, without delays. Its lines:"
foreach line $run_lines {
  say "  $line"
}
say "clk_core toggles at a period of [format %.4f $simulated_period] ns at [get_full_name $clock_pin] ($clock_origin),\
[format %.4f $clock_period] ns in the constraints."
say ""
say "Pins with activity from the run, by part. A pin without it would take the activity that the timer spreads from\
its cell's inputs, or at a clock pin its clock's rate."
say [format "| %-14s | %8s | %8s | %7s |" part pins "from run" share]
set total_pins 0
foreach part [lsort -unique [concat [array names annotated_in] [array names missing_in]]] {
  set annotated [expr { [info exists annotated_in($part)] ? $annotated_in($part) : 0 }]
  set count [expr { $annotated + ([info exists missing_in($part)] ? $missing_in($part) : 0) }]
  incr total_pins $count
  set share [expr { double($annotated) / $count }]
  say [format "| %-14s | %8d | %8d | %6.2f%% |" $part $count $annotated [expr { 100.0 * $share }]]
  if { $share < $minimum_share } {
    fail "$corner: [format %.2f [expr { 100.0 * $share }]]% of the pins of $part have activity from the run, at least\
[format %.0f [expr { 100.0 * $minimum_share }]]% needed"
  }
}
set share [expr { double($annotated_count) / ($annotated_count + $missing_count) }]
say [format "| %-14s | %8d | %8d | %6.2f%% |" all [expr { $annotated_count + $missing_count }] $annotated_count \
  [expr { 100.0 * $share }]]
if { $total_pins != $annotated_count + $missing_count } {
  fail "$corner: the pin lists hold $total_pins pins, the annotation counts [expr { $annotated_count + $missing_count }]"
}
if { $share < $minimum_share } {
  fail "$corner: [format %.2f [expr { 100.0 * $share }]]% of the pins have activity from the run, at least\
[format %.0f [expr { 100.0 * $minimum_share }]]% needed"
}

set unreached_count [tcl::mathop::+ 0 {*}[dict values $unreached]]
say ""
say "The timer reaches every pin but $unreached_count ([format %.2f [expr { 100.0 * $unreached_count / $total_pins }]]%),\
which keep no activity:"
say [format "| %-40s | %-9s | %6s |" "cell pin" direction pins]
foreach key [lsort [dict keys $unreached]] {
  say [format "| %-40s | %-9s | %6d |" {*}$key [dict get $unreached $key]]
}
set left_out_share [expr { ($left_out + $left_out_internal) / [dict get $design Total total] }]
say "The [dict size $unreached_drivers] nets that the outputs among them drive switch [milliwatts $left_out] mW\
at the run's toggles, and the cells driving them would take about [milliwatts $left_out_internal] mW of internal\
power at the energy per toggle of other cells of their masters ([expr { [llength $unestimated] ? "none for\
[join $unestimated {, }]" : "all estimated" }]). The figures below leave out both, together\
[format %.2f [expr { 100.0 * $left_out_share }]]% of the block."

# What the timer cannot see must stay small beside the figures.
if { $left_out_share > 0.01 } {
  fail "$corner: [milliwatts [expr { $left_out + $left_out_internal }]] mW on nets that the timer does not reach,\
over 1% of the block"
}

say ""
say "Power per part (mW)"
say [format "| %-24s | %9s | %9s | %9s | %9s |" part internal switching leakage total]
set rows [list "top cells" "top own cells" "top SRAM" "top SRAM (1)" "top all" "top level"]
foreach slice $slices {
  lappend rows "$slice cells" "$slice cells" "$slice SRAM" "$slice SRAMs (6)" "$slice all" "$slice"
}
lappend rows "block all" "whole block"
foreach {key label} $rows {
  set values [lmap column {internal switching leakage total} { dict get $figures $key $column }]
  say [format "| %-24s | %9s | %9s | %9s | %9s |" $label {*}[lmap value $values { milliwatts $value }]]
  if { [lsearch -not -regexp $values {^[0-9.eE+-]+$}] >= 0 || [lindex $values 3] <= 0 } {
    fail "$corner: $label has no power figure ($values)"
  }
}
say ""
say "Power by group for the whole block (mW)"
say [format "| %-24s | %9s | %9s | %9s | %9s |" group internal switching leakage total]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  say [format "| %-24s | %9s | %9s | %9s | %9s |" $group \
    {*}[lmap column {internal switching leakage total} { milliwatts [dict get $design $group $column] }]]
}

if { [llength $unannotated] } {
  fail "$corner: [llength $unannotated] drivers with loads have no parasitics"
}
if { $clock_origin ne "saif" || abs($simulated_period - $clock_period) > 0.01 * $clock_period } {
  fail "$corner: clk_core runs at [format %.4f $simulated_period] ns ($clock_origin) at [get_full_name $clock_pin],\
[format %.4f $clock_period] ns in the constraints"
}

finish "power $corner" $out/report.txt
