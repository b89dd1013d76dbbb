set check clock_report
source [file join [file dirname [info script]] timing_common.tcl]

# INPUTS
set level [setting LEVEL]
set def [setting DEF]
set sdc [setting SDC $root/constraints/${level}_${mode}.sdc]
set stage [setting STAGE [file rootname [file tail $def]]]
set spef [setting SPEF none]
if { $level ni {lrc_slice lrc_top} } {
  stop "unknown level $level"
}
if { $level eq "lrc_top" } {
  set slice_views [setting SLICE_VIEWS]
  set slice_sinks [setting SLICE_SINKS]
  require_files [list $slice_views/lrc_slice.lef $slice_views/lrc_slice_$corner.lib $slice_sinks]
}
require_files [list $def $sdc]
if { $spef ne "none" } {
  require_files [list $spef]
}

# LIMITS
# The specification's figures. The overrides exist for the bad-input test only.
set limit_insertion [setting LIMIT_INSERTION 5.1]
set limit_domain_skew [setting LIMIT_DOMAIN_SKEW 0.8]
set limit_path_skew [setting LIMIT_PATH_SKEW 0.5]
set limit_forwarded [setting LIMIT_FORWARDED 0.4]

# LOAD
read_libraries 1
if { $level eq "lrc_top" } {
  read_lef $slice_views/lrc_slice.lef
  read_liberty $slice_views/lrc_slice_$corner.lib
}
if { [catch { read_def $def } message] } {
  stop "$def: $message"
}

# CONSTRAINTS
# A clock-path slew limit in the SDC is kept aside to judge the clock pins against it.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
    set objects [lindex [lsearch -inline -all -not -glob $args -*] 1]
    foreach clock [get_clocks $objects] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_constraints $sdc

# PARASITICS
if { $spef eq "none" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_wires $spef
  set scale [wire_scale $corner]
  set parasitics "extracted ([file tail $spef][expr { $scale eq "" ? "" : " x$scale" }])"
  set missing [unannotated_drivers]
  if { [llength $missing] } {
    stop "[llength $missing] drivers with loads have no parasitics in $spef, first [lindex $missing 0]"
  }
}

# SLICE FILE OF THE TOP
set slice_file [dict create gate {}]
if { $level eq "lrc_top" } {
  set handle [open $slice_sinks]
  while { [gets $handle line] >= 0 } {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      sink { dict set slice_file sink [lindex $fields 2] [lrange $fields 3 4] }
      capture { dict set slice_file capture [lindex $fields 1] [lrange $fields 2 end] }
      launch { dict set slice_file launch [lindex $fields 1] [lrange $fields 2 end] }
      pathskew { dict set slice_file pathskew [lrange $fields 1 end] }
      context { dict set slice_file context [lrange $fields 1 end] }
      gate { dict set slice_file gate [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 end]] }
      gates { dict set slice_file gates [lindex $fields 1] }
    }
  }
  close $handle
  foreach key {sink context pathskew gates} {
    if { ![dict exists $slice_file $key] } {
      stop "$slice_sinks has no $key lines"
    }
  }
  lassign [dict get $slice_file context] slice_stage slice_corner slice_mode slice_parasitics
  if { $slice_corner ne $corner || $slice_mode ne $mode } {
    stop "$slice_sinks is for $slice_corner/$slice_mode, not $corner/$mode"
  }
}

# GATE ENABLE SLACK
# Setup and hold at every clock gate's enable, and at the slice pins that reach a slice gate's enable, with the
# SDC's derates as sign-off times them. Taken before the derates are set aside below.
proc enable_slack { pin side } {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $ends] } {
    return ""
  }
  expr { [[lindex $ends 0] slack] * 1e9 }
}

set generator_pattern [setting GENERATOR_CELLS u_clock_root.*]
set gate_pins {}
foreach gate_pin [get_pins -hierarchical */GATE] {
  set instance [$gate_pin instance]
  if { ![string match *lgcp* [get_property $instance ref_name]] } continue
  if { [string match $generator_pattern [get_full_name $instance]] } continue
  lappend gate_pins $gate_pin
}
set enable_slacks {}
if { $mode eq "func" } {
  set slack_pins $gate_pins
  if { $level eq "lrc_top" } {
    set gate_ports {}
    dict for {inner entry} [dict get $slice_file gate] {
      lappend gate_ports {*}[lindex $entry 2]
    }
    foreach instance [get_cells -filter "ref_name == lrc_slice"] {
      foreach port [lsort -unique $gate_ports] {
        lappend slack_pins [get_pins -of_objects $instance -filter "lib_pin_name == $port"]
      }
    }
  }
  foreach pin $slack_pins {
    dict set enable_slacks [get_full_name $pin] [list [enable_slack $pin max] [enable_slack $pin min]]
  }
}

# Insertion and skew are taken at the corner's own delays, without the SDC's 5% derates, which are the timing
# margin for variation and are applied by the timing checks. KEEP_DERATES=1 keeps them, to compare with
# reports that do.
set keep_derates [setting KEEP_DERATES 0]
if { !$keep_derates } {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
}

# The flat timing reads each level's netlist and parasitics from here while the layouts have no extraction.
if { [info exists ::env(EXPORT_DIR)] && $::env(EXPORT_DIR) ne "" } {
  file mkdir $::env(EXPORT_DIR)
  write_verilog $::env(EXPORT_DIR)/$level.v
  if { $spef eq "none" } {
    estimate_parasitics -placement -spef_file $::env(EXPORT_DIR)/$level.spef
  }
}

# CLOCK ARRIVALS
# {clock {min max}} in ns at a pin for the given transition, from the clock's own edge.
proc arrivals { pin transition } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
        continue
      }
      set edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9 }]
      if { ![dict exists $found $clock $side] } {
        dict set found $clock $side $time
      } else {
        dict set found $clock $side [tcl::mathfunc::$side [dict get $found $clock $side] $time]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    if { [dict exists $times min] && [dict exists $times max] } {
      dict set result $clock [list [dict get $times min] [dict get $times max]]
    }
  }
  return $result
}

# The transition of the clock pin that launches or captures
proc active_edge { pin } {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" setup hold recovery removal} } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return [expr { $active eq "fall" ? "fall" : "rise" }]
}

# SINKS
sta::worst_slack_cmd max

# Every register, SRAM and slice clock pin. Clock gates pass a clock on, so they belong to the tree.
set sinks {}
set sink_of {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  set forwards 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if { [sta::is_clock $output] } {
      set forwards 1
    }
  }
  if { $forwards } {
    continue
  }
  set kind [expr { [string match RM_IHPSG13_* $master] ? "SRAM" : ($master eq "lrc_slice" ? "slice" : "flop") }]
  set name [get_full_name $pin]
  dict set sinks $name [dict create kind $kind pin $pin instance [get_full_name $instance] \
    arrivals [arrivals $pin [active_edge $pin]]]
  dict set sink_of [get_full_name $instance] $name
}
if { ![dict size $sinks] } {
  stop "no register clock pins in $def"
}

# CLOCK GENERATION REGISTERS
# The divider and its reset synchronizer at the clock root are clocked from
# the root net ahead of the three trees and talk to nothing below them.
# They are clock generation cells, not data registers, so they are listed
# apart and left out of the domain figures.
set generators {}
dict for {name sink} $sinks {
  if { [string match $generator_pattern [dict get $sink instance]] } {
    dict set generators $name $sink
    dict unset sinks $name
    dict unset sink_of [dict get $sink instance]
  }
}

set domains {}
foreach clock [expr { $mode eq "func" ? {clk_phy clk_core clk_cfg} : {scan_clk} }] {
  if { [llength [get_clocks -quiet $clock]] && ![[get_clocks $clock] is_virtual] } {
    lappend domains $clock
  }
}
set path_clocks [expr { $mode eq "func" ? {clk_phy clk_core} : {} }]

# Per clock: {sink {min max}} over the sinks it reaches
proc by_clock { sinks } {
  set result {}
  dict for {name sink} $sinks {
    dict for {clock range} [dict get $sink arrivals] {
      dict set result $clock $name $range
    }
  }
  return $result
}

# SLICE CLOCK PINS
# At the top, a slice's registers see the top's arrival at its clock pin plus the slice's own insertion behind
# that pin. The slice's figures include the SDC's driving cell at its clock port, while the top's last buffer
# sees only the view's pin capacitance and not the slice's wire behind the pin. The two nearly cancel, which the
# flat timing's clock table shows.
proc slice_pins { sinks } {
  set result {}
  dict for {name sink} $sinks {
    if { [dict get $sink kind] eq "slice" } {
      lappend result $name
    }
  }
  return $result
}

set hierarchy $sinks
if { $level eq "lrc_top" } {
  foreach name [slice_pins $sinks] {
    set instance [dict get $sinks $name instance]
    dict for {clock range} [dict get $sinks $name arrivals] {
      lassign $range top_min top_max
      dict for {inner times} [dict get $slice_file sink] {
        lassign $times inner_min inner_max
        dict set hierarchy $instance/$inner [dict create kind "slice flop" pin {} instance $instance \
          arrivals [dict create $clock [list [expr { $top_min + $inner_min }] [expr { $top_max + $inner_max }]]]]
      }
    }
  }
  dict for {name sink} $sinks {
    if { [dict get $sink kind] eq "slice" } {
      dict unset hierarchy $name
    }
  }
}

# PATH SKEW
# For every register pair on a timed path, capture arrival less launch arrival, both from the clock pin.
# {worst launch capture pairs}
proc skew_of { launch capture } {
  lassign $launch launch_min launch_max
  lassign $capture capture_min capture_max
  expr { max(abs($capture_max - $launch_min), abs($capture_min - $launch_max)) }
}

# {crossing same}: the worst skew over the pair's clocks, where the two clocks differ and where they agree
proc pair_skew { launch_sink capture_sink } {
  set cross ""
  set same ""
  dict for {launch_clock launch} [dict get $launch_sink arrivals] {
    if { $launch_clock ni $::path_clocks } continue
    dict for {capture_clock capture} [dict get $capture_sink arrivals] {
      if { $capture_clock ni $::path_clocks } continue
      set skew [skew_of $launch $capture]
      if { $launch_clock ne $capture_clock } {
        if { $cross eq "" || $skew > $cross } { set cross $skew }
      } else {
        if { $same eq "" || $skew > $same } { set same $skew }
      }
    }
  }
  list $cross $same
}

proc track { key skew launch capture } {
  global path_results
  if { $skew eq "" } return
  if { ![dict exists $path_results $key] } {
    dict set path_results $key [list $skew $launch $capture 0]
  }
  lassign [dict get $path_results $key] worst old_launch old_capture count
  incr count
  if { $skew > $worst } {
    dict set path_results $key [list $skew $launch $capture $count]
  } else {
    dict set path_results $key [list $worst $old_launch $old_capture $count]
  }
}

# Crossings under the key and under the capturing unit (the capture register's
# instance path without its last name), same-clock pairs under "KEY same"
proc track_pair { key skews launch capture } {
  lassign $skews cross same
  track $key $cross $launch $capture
  track "$key same" $same $launch $capture
  if { $cross ne "" } {
    track "unit [regsub {[./][^./]*$} [regsub {/[A-Z_]+$} $capture ""] ""]" $cross $launch $capture
  }
}

proc data_inputs { instance clock_pin } {
  set result {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    if { [get_full_name $pin] ne $clock_pin } {
      lappend result $pin
    }
  }
  return $result
}

set path_results {}
if { [llength $path_clocks] } {
  dict for {name sink} $sinks {
    if { [dict get $sink kind] eq "slice" } continue
    set inputs [data_inputs [dict get $sink instance] $name]
    if { ![llength $inputs] } continue
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if { [dict exists $sinks $start_name] && [dict get $sinks $start_name kind] ne "slice" } {
        track_pair own [pair_skew [dict get $sinks $start_name] $sink] $start_name $name
      }
    }
  }
}

# CLOCK-GATE ENABLES
# A gate's latch captures its enable at the gate's clock pin, so a register of the other clock that reaches the
# enable is a launch and capture pair like any other and is judged with them. A register of the gate's own clock
# is a clock-gating check, which is listed with its slack and not judged here.
# gates: {name {scope clocks arrivals slack {setup hold}}}; the pairs of each gate are tracked under "gate NAME"
# (crossings) and "gate NAME same"
set gates {}
proc gate_entry { name scope arrivals slack } {
  global gates
  dict set gates $name [dict create scope $scope clocks [dict keys $arrivals] arrivals $arrivals slack $slack]
}

proc gate_launch { name launch_name launch_sink } {
  global gates
  lassign [pair_skew $launch_sink [dict create arrivals [dict get $gates $name arrivals]]] cross same
  track "gate $name" $cross $launch_name $name
  track "gate $name same" $same $launch_name $name
  track "gates [dict get $gates $name scope]" $cross $launch_name $name
}

proc slack_of { pin_name } {
  if { [dict exists $::enable_slacks $pin_name] } {
    return [dict get $::enable_slacks $pin_name]
  }
  list "" ""
}

set slice_gate_ports {}
if { [llength $path_clocks] } {
  foreach gate_pin $gate_pins {
    set instance [$gate_pin instance]
    set name [get_full_name $instance]
    set clock_pin [get_pins -of_objects $instance -filter "name == CLK"]
    gate_entry $name own [arrivals $clock_pin rise] [slack_of [get_full_name $gate_pin]]
    set from_slice 0
    foreach start [get_fanin -to $gate_pin -startpoints_only -flat -trace_arcs enabled] {
      set start_name [get_full_name $start]
      if { ![dict exists $sinks $start_name] } {
        # The top reads the slice gates that an input port reaches from the slice file
        if { $level eq "lrc_slice" && [llength [get_ports -quiet $start_name]] } {
          dict lappend slice_gate_ports $name $start_name
        }
        continue
      }
      if { [dict get $sinks $start_name kind] eq "slice" } {
        set from_slice 1
      } else {
        gate_launch $name $start_name [dict get $sinks $start_name]
      }
    }
    # A slice register reaches the enable through one of the slice's outputs
    if { $from_slice && $level eq "lrc_top" } {
      foreach pin [get_fanin -to $gate_pin -flat -trace_arcs enabled] {
        set owner [$pin instance]
        if { $owner eq "NULL" || [get_property $owner ref_name] ne "lrc_slice" } continue
        if { [get_property $pin direction] ne "output" } continue
        set port [get_property $pin lib_pin_name]
        if { ![dict exists $slice_file launch $port] } continue
        foreach inner [dict get $slice_file launch $port] {
          set owner_name [get_full_name $owner]
          if { [dict exists $hierarchy $owner_name/$inner] } {
            gate_launch $name $owner_name/$inner [dict get $hierarchy $owner_name/$inner]
          }
        }
      }
    }
  }

  # Slice gates behind an input port, at the top: the slice's own arrival at the gate added to the top's at the
  # slice clock pin
  if { $level eq "lrc_top" } {
    foreach slice_pin [slice_pins $sinks] {
      set instance [dict get $sinks $slice_pin instance]
      dict for {inner entry} [dict get $slice_file gate] {
        lassign $entry inner_min inner_max ports
        set arrivals {}
        dict for {clock range} [dict get $sinks $slice_pin arrivals] {
          lassign $range top_min top_max
          dict set arrivals $clock [list [expr { $top_min + $inner_min }] [expr { $top_max + $inner_max }]]
        }
        set name $instance/$inner
        set worst_slack {"" ""}
        foreach port $ports {
          lassign $worst_slack setup hold
          lassign [slack_of $instance/$port] port_setup port_hold
          if { $port_setup ne "" && ($setup eq "" || $port_setup < $setup) } { set setup $port_setup }
          if { $port_hold ne "" && ($hold eq "" || $port_hold < $hold) } { set hold $port_hold }
          set worst_slack [list $setup $hold]
        }
        gate_entry $name $instance $arrivals $worst_slack
        foreach port $ports {
          set pin [get_pins -of_objects [get_cells $instance] -filter "lib_pin_name == $port"]
          foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
            set start_name [get_full_name $start]
            if { [dict exists $sinks $start_name] && [dict get $sinks $start_name kind] ne "slice" } {
              gate_launch $name $start_name [dict get $sinks $start_name]
            }
          }
        }
      }
    }
  }
}

# The gearbox as one block: every launch register of a slice's gb_* ports against every capture register
# behind them. This bounds the per-pair figure and is reported for comparison only.
set gearbox {}
proc widen { table instance side arrivals } {
  upvar #0 $table ranges
  dict for {clock range} $arrivals {
    if { $clock ni $::path_clocks } continue
    lassign $range early late
    if { [dict exists $ranges $instance $side] } {
      lassign [dict get $ranges $instance $side] low high
      set early [expr { min($low, $early) }]
      set late [expr { max($high, $late) }]
    }
    dict set ranges $instance $side [list $early $late]
  }
}

# Slice ports: each top register against each slice register that it shares a path with through the port
if { [llength $path_clocks] && $level eq "lrc_top" } {
  foreach name [slice_pins $sinks] {
    set instance [dict get $sinks $name instance]
    foreach pin [data_inputs $instance $name] {
      set port [get_property $pin lib_pin_name]
      if { ![dict exists $slice_file capture $port] } continue
      set captures [dict get $slice_file capture $port]
      foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
        set start_name [get_full_name $start]
        if { ![dict exists $sinks $start_name] || [dict get $sinks $start_name kind] eq "slice" } continue
        foreach inner $captures {
          if { ![dict exists $hierarchy $instance/$inner] } continue
          track_pair "into $instance" [pair_skew [dict get $sinks $start_name] \
            [dict get $hierarchy $instance/$inner]] $start_name $instance/$inner
          if { [string match gb_* $port] } {
            widen gearbox $instance launch [dict get $sinks $start_name arrivals]
            widen gearbox $instance capture [dict get $hierarchy $instance/$inner arrivals]
          }
        }
      }
    }
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] {
      set port [get_property $pin lib_pin_name]
      if { ![dict exists $slice_file launch $port] } continue
      set launches [dict get $slice_file launch $port]
      foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
        set end_instance [get_full_name [$end instance]]
        if { $end_instance eq "" || ![dict exists $sink_of $end_instance] } continue
        set end_name [dict get $sink_of $end_instance]
        if { [dict get $sinks $end_name kind] eq "slice" } continue
        foreach inner $launches {
          if { ![dict exists $hierarchy $instance/$inner] } continue
          track_pair "out of $instance" [pair_skew [dict get $hierarchy $instance/$inner] \
            [dict get $sinks $end_name]] $instance/$inner $end_name
        }
      }
    }
  }
}

# PORT REGISTERS
proc registers_from { port } {
  set names {}
  foreach end [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
    set instance [$end instance]
    if { $instance eq "NULL" || $instance eq "" } continue
    set instance_name [get_full_name $instance]
    if { [dict exists $::sink_of $instance_name] } {
      lappend names [dict get $::sink_of $instance_name]
    }
  }
  lsort -unique $names
}

proc registers_to { port } {
  set names {}
  foreach start [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
    if { [dict exists $::sinks [get_full_name $start]] } {
      lappend names [get_full_name $start]
    }
  }
  lsort -unique $names
}

# REPORT
# With across set, only the clocks that reach slice registers, since the rest repeat the own table
proc domain_table { title sinks {across 0} } {
  global domains limit_insertion limit_domain_skew level corner mode
  say ""
  say $title
  say [format "| %-9s | %6s | %6s | %5s | %6s | %7s | %7s | %6s | %-60s | %-8s |" \
    clock sinks flops SRAMs blocks "min ns" "max ns" "skew" "latest sink" result]
  set per_clock [by_clock $sinks]
  foreach clock $domains {
    if { ![dict exists $per_clock $clock] } {
      say [format "| %-9s | %6s | %6s | %5s | %6s | %7s | %7s | %6s | %-60s | %-8s |" $clock 0 - - - - - - - "FAIL"]
      fail "$level $corner $mode: clock $clock reaches no register"
      continue
    }
    if { $across && ![llength [lmap name [dict keys [dict get $per_clock $clock]] {
      expr { [dict get $sinks $name kind] eq "slice flop" ? 1 : [continue] } }]] } {
      continue
    }
    set count [dict create flop 0 SRAM 0 block 0]
    set low ""
    set high ""
    set latest ""
    dict for {name range} [dict get $per_clock $clock] {
      set kind [dict get $sinks $name kind]
      if { $kind in {flop "slice flop"} } {
        dict incr count flop
      } elseif { $kind eq "SRAM" } {
        dict incr count SRAM
      } else {
        dict incr count block
      }
      lassign $range early late
      if { $low eq "" || $early < $low } { set low $early }
      if { $high eq "" || $late > $high } { set high $late; set latest $name }
    }
    set skew [expr { $high - $low }]
    set result ok
    # The insertion limit counts from the clk_phy pin, which clocks nothing in shift.
    if { $mode eq "func" && $high > $limit_insertion } {
      set result FAIL
      fail "$level $corner $mode: insertion of $clock [fmt $high] ns at $latest, limit $limit_insertion"
    }
    # A slice clock pin is a sink of the top's own tree, not a register, so the skew of the own table leaves it out.
    if { [dict get $count block] == 0 || [dict get $count flop] + [dict get $count SRAM] == 0 } {
      set spread $skew
    } else {
      set spread [domain_spread $sinks $clock]
    }
    # In shift the three trees run as one scan_clk domain, which is shown and not judged.
    if { $mode eq "func" && $spread > $limit_domain_skew } {
      set result FAIL
      fail "$level $corner $mode: skew within $clock [fmt $spread] ns, limit $limit_domain_skew"
    }
    say [format "| %-9s | %6d | %6d | %5d | %6d | %7s | %7s | %6s | %-60s | %-8s |" $clock \
      [expr { [dict get $count flop] + [dict get $count SRAM] + [dict get $count block] }] \
      [dict get $count flop] [dict get $count SRAM] [dict get $count block] [fmt $low] [fmt $high] [fmt $spread] \
      [string range $latest 0 59] $result]
  }
}

proc domain_spread { sinks clock } {
  set low ""
  set high ""
  dict for {name sink} $sinks {
    if { [dict get $sink kind] eq "slice" } continue
    if { ![dict exists $sink arrivals $clock] } continue
    lassign [dict get $sink arrivals $clock] early late
    if { $low eq "" || $early < $low } { set low $early }
    if { $high eq "" || $late > $high } { set high $late }
  }
  expr { $high - $low }
}

say "Clock report $level, stage $stage, corner $corner, mode $mode"
say "Parasitics $parasitics. Times in ns from the root clock pin,\
[expr { $keep_derates ? "with the SDC's OCV derates" : "at the corner's own delays (no OCV derate)" }]."
say "Limits: insertion $limit_insertion, skew within a clock $limit_domain_skew, launch to capture $limit_path_skew,\
forwarded clocks $limit_forwarded."
domain_table "Insertion and skew, $level own registers and SRAMs" $sinks
if { $level eq "lrc_top" } {
  domain_table "Insertion and skew across the hierarchy (slice registers: top arrival at the slice clock pin plus\
the slice's own insertion from its clock port, slice stage $slice_stage, $slice_parasitics)" $hierarchy 1
}

if { [dict size $generators] } {
  say ""
  say "Clock generation registers at the root, left out of the figures above"
  foreach clock $domains {
    set low ""
    set high ""
    foreach table [list $sinks $generators] {
      dict for {name sink} $table {
        if { [dict get $sink kind] eq "slice" || ![dict exists $sink arrivals $clock] } continue
        lassign [dict get $sink arrivals $clock] early late
        if { $low eq "" || $early < $low } { set low $early }
        if { $high eq "" || $late > $high } { set high $late }
      }
    }
    if { $low ne "" } {
      say "Spread of $clock with them: [fmt [expr { $high - $low }]] ns (shown, not judged)"
    }
  }
  say [format "| %-60s | %-9s | %7s | %7s |" register clock "min ns" "max ns"]
  dict for {name sink} $generators {
    dict for {clock range} [dict get $sink arrivals] {
      say [format "| %-60s | %-9s | %7s | %7s |" [string range $name 0 59] $clock [fmt [lindex $range 0]] \
        [fmt [lindex $range 1]]]
    }
  }
}

# LAUNCH TO CAPTURE
# The limit holds on every clk_phy/clk_core crossing, gate enables included. Pairs within one of the two clocks are
# bounded by the skew within the domain and are shown in a table of their own.
proc path_row { label entry result } {
  lassign $entry worst launch capture count
  say [format "| %-17s | %7d | %6s | %-55s | %-55s | %-6s |" $label $count [fmt $worst] \
    [string range $launch 0 54] [string range $capture 0 54] $result]
}

say ""
say "Launch-to-capture skew on clk_phy/clk_core crossings"
say [format "| %-17s | %7s | %6s | %-55s | %-55s | %-6s |" paths pairs "worst" launch capture result]
if { ![llength $path_clocks] } {
  say "| not judged in $mode mode: the limit applies to clk_phy and clk_core paths |"
} else {
  set rows [list [list own "$level own"]]
  if { $level eq "lrc_top" } {
    foreach instance [lsort [lmap name [slice_pins $sinks] { dict get $sinks $name instance }]] {
      lappend rows [list "into $instance" "top to $instance" "out of $instance" "$instance to top"]
    }
  }
  set crossings 0
  foreach {key label} [concat {*}$rows] {
    if { ![dict exists $path_results $key] && ![dict exists $path_results "$key same"] } {
      say [format "| %-17s | %7s | %6s | %-55s | %-55s | %-6s |" $label 0 - - - FAIL]
      fail "$level $corner $mode: no register pairs found for $label"
      continue
    }
    if { ![dict exists $path_results $key] } {
      say [format "| %-17s | %7d | %6s | %-55s | %-55s | %-6s |" $label 0 - "no crossing on these paths" - ok]
      continue
    }
    lassign [dict get $path_results $key] worst launch capture count
    incr crossings $count
    set result [expr { $worst <= $limit_path_skew ? "ok" : "FAIL" }]
    if { $result ne "ok" } {
      fail "$level $corner $mode: launch-to-capture skew [fmt $worst] ns from $launch to $capture ($label),\
limit $limit_path_skew"
    }
    path_row $label [dict get $path_results $key] $result
  }
  # At the top the gearbox must show crossings; none found means the trace lost them
  if { $level eq "lrc_top" && !$crossings } {
    fail "$level $corner $mode: no clk_phy/clk_core register pairs found"
  }
  # Crossings into clock-gate enables, top gates and each slice's gates, judged as register pairs are
  set gate_rows [list own "top gates"]
  if { $level eq "lrc_top" } {
    foreach instance [lsort [lmap name [slice_pins $sinks] { dict get $sinks $name instance }]] {
      lappend gate_rows $instance "gates in $instance"
    }
  }
  foreach {scope label} $gate_rows {
    set examined [llength [lmap {name gate} $gates { expr { [dict get $gate scope] eq $scope ? 1 : [continue] } }]]
    if { ![dict exists $path_results "gates $scope"] } {
      say [format "| %-17s | %7d | %6s | %-55s | %-55s | %-6s |" $label 0 - \
        "no crossing into the enables of $examined gates" - ok]
      continue
    }
    lassign [dict get $path_results "gates $scope"] worst launch capture count
    set result [expr { $worst <= $limit_path_skew ? "ok" : "FAIL" }]
    if { $result ne "ok" } {
      fail "$level $corner $mode: launch-to-capture skew [fmt $worst] ns from $launch to the enable of $capture,\
limit $limit_path_skew"
    }
    path_row $label [dict get $path_results "gates $scope"] $result
  }
  dict for {instance ranges} $gearbox {
    lassign [dict get $ranges launch] launch_low launch_high
    lassign [dict get $ranges capture] capture_low capture_high
    say [format "| %-17s | %7s | %6s | %-55s | %-55s | %-6s |" "gearbox bound" - \
      [fmt [expr { max($launch_high - $capture_low, $capture_high - $launch_low) }]] \
      "$instance launch [fmt $launch_low] to [fmt $launch_high]" "capture [fmt $capture_low] to [fmt $capture_high]" \
      "info"]
  }

  say ""
  say "Crossings by capturing unit (the rows above, split by the capture register's instance path)"
  say [format "| %-45s | %7s | %6s | %-55s |" unit pairs worst launch]
  foreach key [lsort [dict keys $path_results "unit *"]] {
    set unit [string range $key 5 end]
    lassign [dict get $path_results $key] worst launch capture count
    say [format "| %-45s | %7d | %6s | %-55s |" [string range $unit 0 44] $count [fmt $worst] [string range $launch 0 54]]
  }

  say ""
  say "Launch-to-capture skew within clk_phy and within clk_core (shown, not judged; the skew within a domain bounds it)"
  say [format "| %-17s | %7s | %6s | %-55s | %-55s | %-6s |" paths pairs "worst" launch capture result]
  foreach {key label} [concat {*}$rows] {
    if { [dict exists $path_results "$key same"] } {
      path_row $label [dict get $path_results "$key same"] shown
    }
  }
  if { $level eq "lrc_top" } {
    path_row "inside the slice" [dict get $slice_file pathskew] shown
  }
}

# CLOCK-GATE TABLES
if { [llength $path_clocks] } {
  say ""
  say "Clock gates whose enable a register of the other clock reaches, one line per gate (judged above)"
  say [format "| %-60s | %-8s | %5s | %6s | %-60s | %-6s |" gate clock pairs worst "farthest launch" result]
  set crossing_gates 0
  foreach name [lsort [dict keys $gates]] {
    if { ![dict exists $path_results "gate $name"] } continue
    lassign [dict get $path_results "gate $name"] worst launch capture count
    incr crossing_gates
    say [format "| %-60s | %-8s | %5d | %6s | %-60s | %-6s |" [string range $name 0 59] \
      [join [dict get $gates $name clocks] ,] $count [fmt $worst] [string range $launch 0 59] \
      [expr { $worst <= $limit_path_skew ? "ok" : "FAIL" }]]
  }
  if { !$crossing_gates } {
    say "| none of [dict size $gates] gates |"
  }

  # Gates of one kind are summed in one line, with indices left out
  say ""
  say "Clock-gating checks: registers of the gate's own clock at its enable (skew shown, not judged; slack with the\
SDC's derates)"
  say [format "| %-60s | %5s | %6s | %6s | %8s | %8s |" gates count pairs "skew" "setup ns" "hold ns"]
  set groups {}
  foreach name [lsort [dict keys $gates]] {
    if { ![dict exists $path_results "gate $name same"] } continue
    lassign [dict get $path_results "gate $name same"] worst launch capture count
    regsub -all {\[[0-9]+\]} $name {[*]} group
    lassign [dict get $gates $name slack] setup hold
    if { ![dict exists $groups $group] } {
      dict set groups $group [list 0 0 "" "" ""]
    }
    lassign [dict get $groups $group] members pairs skew worst_setup worst_hold
    incr members
    incr pairs $count
    if { $skew eq "" || $worst > $skew } { set skew $worst }
    if { $setup ne "" && ($worst_setup eq "" || $setup < $worst_setup) } { set worst_setup $setup }
    if { $hold ne "" && ($worst_hold eq "" || $hold < $worst_hold) } { set worst_hold $hold }
    dict set groups $group [list $members $pairs $skew $worst_setup $worst_hold]
  }
  dict for {group values} $groups {
    lassign $values members pairs skew setup hold
    say [format "| %-60s | %5d | %6d | %6s | %8s | %8s |" [string range $group 0 59] $members $pairs [fmt $skew] \
      [fmt $setup] [fmt $hold]]
  }
  if { $level eq "lrc_slice" && [dict size $slice_gate_ports] } {
    say ""
    say "Slice gates whose enable an input port reaches, judged at the top"
    dict for {name ports} $slice_gate_ports {
      say "| [format %-60s $name] | [join [lsort -unique $ports] { }] |"
    }
  }
}

# FORWARDED CLOCKS
if { $level eq "lrc_top" } {
  say ""
  say "Forwarded clocks against the port registers of their clock"
  say "The limit holds for every register. The gap to the registers' mean arrival is given for comparison."
  say [format "| %-12s | %-9s | %7s | %9s | %8s | %8s | %-55s | %-6s |" port clock "pin ns" registers "mean gap" "offset" \
    "farthest register" result]
  foreach {port pattern clock} {clk_core_out axi_* clk_core clk_cfg_out cfg_* clk_cfg} {
    if { $mode eq "shift" } {
      set clock scan_clk
    }
    # The forwarded clock is declared on the port, so the port carries that clock's tag and not its master's.
    set pin_arrivals [arrivals [sta::find_pin $port] rise]
    if { [dict exists $pin_arrivals $clock] } {
      set at_pin [dict get $pin_arrivals $clock]
    } elseif { [dict exists $pin_arrivals $port] } {
      set at_pin [dict get $pin_arrivals $port]
    } else {
      fail "$level $corner $mode: neither $clock nor $port reaches the port $port"
      continue
    }
    set registers {}
    foreach port_object [get_ports $pattern -filter "direction == output"] {
      lappend registers {*}[registers_to $port_object]
    }
    foreach port_object [get_ports $pattern -filter "direction == input"] {
      lappend registers {*}[registers_from $port_object]
    }
    set registers [lsort -unique $registers]
    set worst ""
    set farthest ""
    set total 0.0
    set timed 0
    foreach name $registers {
      if { ![dict exists $sinks $name arrivals $clock] } continue
      set total [expr { $total + [lindex [dict get $sinks $name arrivals $clock] 1] }]
      incr timed
      set offset [skew_of $at_pin [dict get $sinks $name arrivals $clock]]
      if { $worst eq "" || $offset > $worst } {
        set worst $offset
        set farthest $name
      }
    }
    if { $worst eq "" } {
      fail "$level $corner $mode: no port register of $pattern on $clock"
      continue
    }
    # The forwarded clocks time the AXI ports, which carry nothing in shift.
    set result [expr { $worst <= $limit_forwarded ? "ok" : "FAIL" }]
    if { $mode eq "shift" } {
      set result "shown"
    } elseif { $result ne "ok" } {
      fail "$level $corner $mode: $port lies [fmt $worst] ns from $farthest, limit $limit_forwarded"
    }
    say [format "| %-12s | %-9s | %7s | %9d | %8s | %8s | %-55s | %-6s |" $port $clock [fmt [lindex $at_pin 1]] \
      [llength $registers] [fmt [expr { [lindex $at_pin 1] - $total / $timed }]] [fmt $worst] \
      [string range $farthest 0 54] $result]
  }
}

# CLOCK-PIN SLEW
# Every pin that carries a clock: buffers, gates, the root mux, register, SRAM and slice clock pins.
say ""
say "Slew at the clock-tree pins"
set clock_pins 0
set per_clock_slew {}
set port_pins [lmap port [get_ports *] { sta::find_pin [get_name $port] }]
foreach pin [concat [get_pins -hierarchical *] $port_pins] {
  if { ![sta::is_clock $pin] } continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if { ![dict exists $per_clock_slew $name] } {
      dict set per_clock_slew $name [list $slew [get_full_name $pin] 0]
    }
    lassign [dict get $per_clock_slew $name] worst worst_name count
    if { $slew > $worst } {
      set worst $slew
      set worst_name [get_full_name $pin]
    }
    dict set per_clock_slew $name [list $worst $worst_name [incr count]]
  }
}
say [format "| %-12s | %9s | %8s | %-60s | %-28s |" clock "pins" "worst ns" pin "limit"]
dict for {name worst} $per_clock_slew {
  lassign $worst slew pin count
  if { [dict exists $clock_slew_limits $name] } {
    set limit [dict get $clock_slew_limits $name]
    set judged [expr { $slew <= $limit ? "$limit ok" : "$limit OVER" }]
    if { $slew > $limit } {
      fail "$level $corner $mode: clock slew [fmt $slew] ns at $pin on $name, limit $limit"
    }
  } else {
    set judged "none in the SDC, not judged"
  }
  say [format "| %-12s | %9d | %8s | %-60s | %-28s |" $name $count [fmt $slew] [string range $pin 0 59] $judged]
}
if { !$clock_pins } {
  fail "$level $corner $mode: no clock-tree pins found"
}

# SLICE FILE
# Per-register insertion and the registers behind each port, for the top's run
if { $level eq "lrc_slice" } {
  set clock [expr { $mode eq "func" ? "clk_core" : "scan_clk" }]
  set handle [open $out/lrc_slice_${corner}_$mode.sinks w]
  puts $handle "context $stage $corner $mode [string map {" " _} $parasitics]"
  dict for {name sink} $sinks {
    if { [dict exists $sink arrivals $clock] } {
      puts $handle "sink $clock $name [join [lmap value [dict get $sink arrivals $clock] { format %.5f $value }] " "]"
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if { [sta::is_clock [sta::find_pin [get_name $port]]] } continue
    set names [registers_from $port]
    if { [llength $names] } {
      puts $handle "capture [get_full_name $port] [join $names " "]"
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set names [registers_to $port]
    if { [llength $names] } {
      puts $handle "launch [get_full_name $port] [join $names " "]"
    }
  }
  puts $handle "gates [dict size $gates]"
  dict for {name ports} $slice_gate_ports {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set range [dict get [arrivals $clock_pin rise] $clock]
    puts $handle "gate $name [join [lmap value $range { format %.5f $value }] " "] [join [lsort -unique $ports] " "]"
  }
  if { $mode eq "func" } {
    if { ![dict exists $path_results "own same"] } {
      fail "$level $corner $mode: no register pairs for the slice file"
    } else {
      lassign [dict get $path_results "own same"] worst launch capture count
      puts $handle "pathskew [format %.5f $worst] $launch $capture $count"
    }
  } else {
    puts $handle "pathskew 0 - - 0"
  }
  close $handle
}

finish "clock_report $level $corner $mode" $out/clock_${level}_${corner}_$mode.rpt
