# HOLD ON EXTRACTED WIRES
# A session that has once estimated wires keeps them in its timing, and
# the estimates lead each SRAM input round the macro. In this fresh
# session, on extracted wires, padded input chains are trimmed, a delay
# cell goes in front of each input still short of hold, and the touched
# nets are routed again.
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/common/extract.tcl
time_on_extracted_wires hold_fix
set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd3_1
set delay_slow 0.65
set delay_counted 0.45                  ;# a cell's gain counted against the miss, below its slow delay

# PADDED INPUTS
# Hold repair on estimated clock trees pads input ports against virtual
# clocks by more than extraction asks for, and that padding is setup lost
# by the level above. A delay cell on an input chain comes out while the
# port's hold slack stays above the margin at both corners.
set gain [dict create slow 0.65 fast 0.25]   ;# a delay cell's most delay at each corner
global_route -start_incremental
set touched {}
set trimmed 0
foreach port [all_inputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } { continue }
  set chain {}
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set next "NULL"
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] == 1 } {
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } { lappend chain $inst }
      if { [string match sg13g2_dlygate* $master] || [string match sg13g2_buf* $master] } {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  if { [llength $chain] == 0 } { continue }
  set slack [dict create]
  foreach corner {slow fast} {
    set path [find_timing_paths -path_delay min -through $port -corner $corner]
    if { [llength $path] == 0 } { set slack {}; break }
    dict set slack $corner [get_property $path slack]
  }
  if { [dict size $slack] < 2 } { continue }
  foreach inst $chain {
    if { [dict get $slack slow] - [dict get $gain slow] < $::env(ROUTED_HOLD_MARGIN) ||
         [dict get $slack fast] - [dict get $gain fast] < $::env(ROUTED_HOLD_MARGIN) } {
      break
    }
    remove_buffers [$inst getName]
    dict set slack slow [expr { [dict get $slack slow] - [dict get $gain slow] }]
    dict set slack fast [expr { [dict get $slack fast] - [dict get $gain fast] }]
    incr trimmed
  }

  # Every net of the chain is routed again
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    lappend touched $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(dlygate|buf)} $master] } {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
}
utl::info FLW 973 "Removed $trimmed delay cells from input chains with hold to spare."

if { [file exists $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/balance.tcl] } {
  source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/balance.tcl
  incr trimmed $removed
}

# SLEW AND LOAD
# Sign-off reads the slow corner with 12% more capacitance than the
# extraction rules give, and a weak driver on a long net then breaks the
# Liberty slew limit there. Slew and load are repaired here with a margin
# beyond that; new and resized cells are legalized and their nets routed
# again with the rest.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Scan enable and scan mode are held by case analysis in this mode, so
# repair would pass their trees by, while sign-off checks the slew of every
# net in both modes (1.27 ns on the scan enable tree, top_route_32).
set held_ports [get_ports -quiet {scan_en scan_mode}]
if { [llength $held_ports] > 0 } {
  unset_case_analysis $held_ports
}
repair_design -slew_margin 20 -cap_margin 20
if { [llength $held_ports] > 0 } {
  set_case_analysis 0 $held_ports
}
set repaired 0
if { ![info exists ::balance_cells] } { set ::balance_cells {} }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } { continue }
  lappend ::balance_cells $name
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } { lappend touched $net }
  }
}
# SRAM inputs keep a wider slew margin: sign-off saw 0.634 ns at A_ADDR of
# the descriptor SRAM at its slow corner, against the pins' 0.5952 ns in the
# SRAM views, where the repair above had left 0.581 ns (top_route_22). A
# buffer drives each SRAM input whose slew here is over 70% of that limit.
set sram_slew_limit 0.5952
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "lrc_slice" } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } { continue }
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= 0.7 * $sram_slew_limit } { continue }
    lappend touched [$iterm getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -buffer_name sram_drive -net_name sram_drive_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend ::balance_cells [$buffer getName]
    lappend touched [$iterm getNet]
    incr repaired
  }
}
utl::info FLW 976 "Slew and load repair added or resized $repaired cells."
incr trimmed $repaired

# SHORT PATHS
# The SRAMs ask about 1 ns of hold at the slow corner, which the estimates
# hid.
# Output ports keep a wider margin: flat timing across the hierarchy
# counts their budgets from the mean clock arrival over the slices'
# registers too, later than the top's own, and axi_rdata then missed hold
# by 7 ps where the top alone met it (top_route_20).
set paths [find_timing_paths -path_delay min -slack_max $::env(ROUTED_HOLD_MARGIN) \
  -group_path_count 10000 -endpoint_path_count 1]
set port_paths {}
if { [llength [all_outputs]] > 0 } {
  set port_paths [find_timing_paths -path_delay min -to [all_outputs] -slack_max $::env(ROUTED_OUTPUT_HOLD_MARGIN) \
    -group_path_count 10000 -endpoint_path_count 1]
}
set pins {}
foreach path [concat $paths $port_paths] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if { [dict exists $pins $name] } { continue }
  set margin [expr { [get_property $pin direction] eq "output" ? $::env(ROUTED_OUTPUT_HOLD_MARGIN) : $::env(ROUTED_HOLD_MARGIN) }]
  set setup [get_property $pin slack_max]
  set cells [expr { max(1, int(ceil(($margin - [get_property $path slack]) / $delay_counted))) }]
  if { $setup ne "" && $setup < $cells * $delay_slow + 0.2 } {
    utl::warn FLW 971 "Hold at $name misses by [format %.3f [get_property $path slack]] ns, and setup leaves no room for a delay cell."
    continue
  }
  dict set pins $name [list $pin $cells]
}
# The shift constraints time each scan input against the mean clock
# arrival, so a flop clocked later than the mean can miss hold in shift,
# which this session does not time. The first flop of every chain gets a
# delay cell; shift has a 40 ns period to spare.
foreach bterm [$block getBTerms] {
  if { ![string match "$::env(SCAN_IN)\\\[*" [$bterm getName]] } { continue }
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        set pin [sta::db_to_sta_pin $iterm]
        set name [get_full_name $pin]
        if { ![dict exists $pins $name] } { dict set pins $name [list $pin 1] }
      } elseif { [string match sg13g2_buf* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
}
# Ends that miss hold in shift alone, listed on this layout by
# shift_hold.tcl. Their setup is judged here, in the functional mode.
set list [open $::env(RESULTS_DIR)/shift_hold.txt]
set shift_ends [split [string trim [read $list]] \n]
close $list
if { [lindex $shift_ends end] ne "end" } {
  utl::error FLW 974 "The list of shift hold misses is cut short."
}
foreach entry [lrange $shift_ends 0 end-1] {
  lassign $entry kind name slack
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" || $pin eq "NULL" || [dict exists $pins $name] } { continue }
  set margin [dict get [dict create port $::env(ROUTED_OUTPUT_HOLD_MARGIN) input $::env(ROUTED_INPUT_HOLD_MARGIN) \
    pin $::env(ROUTED_HOLD_MARGIN)] $kind]
  set cells [expr { max(1, int(ceil(($margin - $slack) / $delay_counted))) }]
  set setup [get_property $pin slack_max]
  if { $setup ne "" && $setup < $cells * $delay_slow + 0.2 } {
    utl::warn FLW 975 "Hold in shift at $name misses by $slack ns, and setup leaves no room for a delay cell."
    continue
  }
  dict set pins $name [list $pin $cells]
}

utl::info FLW 972 "[llength $paths] hold paths under the margin, [llength $port_paths] at outputs; [dict size $pins] endpoints, scan inputs included, get delay cells."

if { [dict size $pins] > 0 || $trimmed > 0 } {
  # Only the new cells move, the slice clock delay buffers of the balance
  # step among them: the rest is locked while they are legalized
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::balance_cells } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  dict for {name entry} $pins {
    lassign $entry pin cells
    set terminal [sta::sta_to_db_pin $pin]
    if { $terminal eq "NULL" } {
      set terminal [$block findBTerm [get_full_name $pin]]
    }
    lappend touched [$terminal getNet]
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
        -buffer_name hold_fix -net_name hold_fix_net
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  # Slew repair can remove a net that was listed before it ran
  set live [dict create]
  foreach net [$block getNets] {
    dict set live $net 1
  }
  foreach net [lsort -unique $touched] {
    if { [dict exists $live $net] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
