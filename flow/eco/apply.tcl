source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]
set max_fanout 8

proc report_line { text } {
  puts $::report $text
  puts $text
}

# Every instance of the routed start, and where it stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# FILL CELLS OUT
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
report_line "fill_cells_removed $fill_count"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EDITS
set new_insts {}
set new_flops {}
set touched_nets [dict create]

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 960 "ECO: no instance $name."
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 961 "ECO: [$inst getName] has no pin $pin."
  }
  return $iterm
}

# The net inside the block that an input port feeds: past its input buffer
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 962 "ECO: no net at port $name."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[find_iterm $inst X] getNet]
    }
  }
  return $net
}

proc net_of { kind args } {
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    port {
      return [port_net [lindex $args 0]]
    }
    reg -
    pin {
      lassign $args name pin
      set net [[find_iterm [find_inst $name] $pin] getNet]
      if { $net eq "NULL" } {
        utl::error FLW 963 "ECO: $name has no net on $pin."
      }
      return $net
    }
  }
  utl::error FLW 964 "ECO: unknown net kind $kind."
}

proc eco_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 965 "ECO: no cell $master_name."
  }
  if { [$::block findInst $name] ne "NULL" } {
    utl::error FLW 966 "ECO: instance $name exists already."
  }
  lappend ::new_insts [odb::dbInst_create $::block $master $name]
}

proc eco_flop { name master_name } {
  eco_cell $name $master_name
  lappend ::new_flops [lindex $::new_insts end]
}

proc eco_connect { inst_name pin kind args } {
  set net [net_of $kind {*}$args]
  set iterm [find_iterm [find_inst $inst_name] $pin]
  $iterm connect $net
  touch $net
}

proc eco_reconnect { inst_name pin kind args } {
  set iterm [find_iterm [find_inst $inst_name] $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_of $kind {*}$args]
  $iterm connect $net
  touch $net
}

# A removed register leaves its chain: its scan input net takes its scan loads
proc eco_remove_flop { inst_name } {
  set inst [find_inst $inst_name]
  set scan_net [[find_iterm $inst SCD] getNet]
  set q_net [[find_iterm $inst Q] getNet]
  foreach load [$q_net getITerms] {
    if { [$load isOutputSignal] } { continue }
    if { [[$load getMTerm] getName] eq "SCD" || [scan_path $load] } {
      $load disconnect
      $load connect $scan_net
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  touch $scan_net
  lappend ::removed_insts $inst_name
  dict unset ::start_places $inst_name
  odb::dbInst_destroy $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return "NULL"
}

# Cells that pass shift data on: buffers, inverters, hold delays and lockup
# latches. Repair shares logic inverters with the chains.
proc passes_scan { master } {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_dllrq*} {
    if { [string match $pattern $master] } { return 1 }
  }
  return 0
}

# A load that leads to a scan output through buffers
proc scan_path { iterm } {
  set inst [$iterm getInst]
  if { ![passes_scan [[$inst getMaster] getName]] } {
    return 0
  }
  set net [output_net $inst]
  foreach bterm [$net getBTerms] {
    if { [string match $::env(SCAN_OUT)* [$bterm getName]] } {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if { ![$load isOutputSignal] && [scan_path $load] } {
      return 1
    }
  }
  return 0
}

set removed_insts {}
source $::env(ECO_EDITS)
report_line "cells_new [llength $new_insts]"
report_line "flops_new [llength $new_flops]"

# DEAD LOGIC
# Gates whose outputs no longer reach anything go, repeatedly, and with them
# the antenna diodes on nets that have lost their driver.
proc dead { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    incr outputs
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    if { [llength [$net getBTerms]] > 0 } { return 0 }
    foreach load [$net getITerms] {
      if { ![$load isOutputSignal] } { return 0 }
    }
  }
  return [expr { $outputs > 0 }]
}

set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { [dead $inst] } {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      lappend removed_insts [$inst getName]
      dict unset start_places [$inst getName]
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } { continue }
  set driven 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driven 1 }
  }
  if { $driven } { continue }
  set diodes 1
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] ne "A" || ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]] } {
      set diodes 0
    }
  }
  if { !$diodes } {
    utl::error FLW 967 "ECO: net [$net getName] has loads but no driver."
  }
  foreach iterm [$net getITerms] {
    lappend removed_insts [[$iterm getInst] getName]
    dict unset start_places [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
}
report_line "cells_removed [llength $removed_insts]"
report_line "nets_removed $removed_nets"
foreach name [lsort $removed_insts] {
  puts $report "removed $name"
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of the placed pins it connects to, twice
# over so that cells inside the cone follow their neighbours; then only the
# new cells are legalized.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set placed [dict create]
for { set round 0 } { $round < 3 } { incr round } {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } { continue }
        if { [lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]] } { continue }
        lassign [centre $other_inst] x y
        set weight 1
        # Where the ECO asks for it, a cell goes between its drivers and its
        # loads alone, a block counts at its pin, not at its middle, and a
        # register's data pin counts four times, so that the gates at the end
        # of a cone sit by the register they feed.
        if { [info exists ::env(ECO_PLACE_BY_PINS)] } {
          if { [$iterm isInputSignal] != [$other isOutputSignal] } { continue }
          if { [[$other_inst getMaster] isBlock] } {
            set box [$other getBBox]
            set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
            set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          }
          if { [[$other getMTerm] getName] eq "D" && [$other_inst findITerm SCD] ne "NULL" } {
            set weight 4
          }
        }
        incr sum_x [expr { $x * $weight }]
        incr sum_y [expr { $y * $weight }]
        incr count $weight
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count == 0 } { continue }
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed [$inst getName]] } {
    utl::error FLW 968 "ECO: [$inst getName] connects to nothing placed."
  }
}

# CLOCK
# Each new register takes the nearest free-running leaf of the clk_core tree
# that has room under the fanout limit. A leaf is free-running when the way
# back to the clock port passes no clock gate.
set free_leaves [dict create]
proc free_running { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return 0 }
    set master [[$driver getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } { return 0 }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { set input [$iterm getNet] }
    }
    if { $input eq "" || $input eq "NULL" } { return 0 }
    set net $input
  }
}

proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { incr count }
  }
  return $count
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

foreach inst [$block getInsts] {
  set clk [$inst findITerm CLK]
  if { $clk eq "NULL" || [lsearch -exact $new_flops $inst] >= 0 || [$inst findITerm SCD] eq "NULL" } { continue }
  set net [$clk getNet]
  if { $net eq "NULL" || [dict exists $free_leaves [$net getName]] } { continue }
  if { [driver_of $net] ne "" && [free_running $net] } {
    dict set free_leaves [$net getName] $net
  }
}

proc distance { a b } {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# The net of a list of net and anchor pairs whose anchor lies nearest to the
# register, and that distance; an empty net where none qualifies. With room,
# a net at the fanout limit does not qualify.
proc nearest_net { flop pairs with_room } {
  set best ""
  set best_distance 0
  foreach {net anchor} $pairs {
    if { $with_room && [loads $net] >= $::max_fanout } { continue }
    set d [distance $flop $anchor]
    if { $best eq "" || $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Where the ECO asks for it (ECO_SIBLINGS, a level with several clock and
# reset domains), a new register takes its clock leaf, reset net and scan
# link from the registers of its own module, which share its clock and
# reset, and the chains keep to one clock domain.
set siblings_only [expr { [info exists ::env(ECO_SIBLINGS)] && $::env(ECO_SIBLINGS) ne "" }]
proc module_of { name } {
  set base [lindex [split $name "\\\[\$"] 0]
  return [string range $base 0 [string last . $base]]
}
set siblings [dict create]
if { $siblings_only } {
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0 } { continue }
    dict lappend siblings [module_of [$inst getName]] $inst
  }
  foreach flop $new_flops {
    if { ![dict exists $siblings [module_of [$flop getName]]] } {
      utl::error FLW 972 "ECO: no register of the start shares the module of [$flop getName]."
    }
  }
}
proc leaves_for { flop } {
  if { !$::siblings_only } {
    return $::free_leaves
  }
  set leaves [dict create]
  foreach sibling [dict get $::siblings [module_of [$flop getName]]] {
    set net [[$sibling findITerm CLK] getNet]
    if { $net ne "NULL" && [driver_of $net] ne "" } {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# A register's clock leaves, each with its leaf buffer, for nearest_net
proc leaf_pairs { flop } {
  set pairs {}
  dict for {name net} [leaves_for $flop] {
    lappend pairs $net [driver_of $net]
  }
  return $pairs
}

# A register further than the reach from every leaf with room goes on a new
# leaf buffer, eight registers at most, hung from the nearest branch net with
# room: the net that drives a leaf buffer, so the new leaf is as deep as the
# others.
set reach [expr { $::env(ECO_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron] }]

# In sibling mode a new register that the placement left beyond the reach of
# every leaf of its module moves to the middle of the registers of the
# nearest one. A register far from its module would otherwise take a leaf
# buffer of its own at the end of a long branch wire, which clocks it early
# and delays the start's registers on that branch.
if { $siblings_only } {
  foreach flop $new_flops {
    lassign [nearest_net $flop [leaf_pairs $flop] 0] best best_distance
    if { $best_distance <= $reach } { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$best getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    $flop setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    puts $report "moved [$flop getName] [format %.1f [expr { $best_distance / 1000.0 }]] to the registers of [$best getName]"
  }
}

set orphans {}
foreach flop $new_flops {
  lassign [nearest_net $flop [leaf_pairs $flop] 1] best best_distance
  if { $best eq "" || $best_distance > $reach } {
    lappend orphans $flop
    continue
  }
  [find_iterm $flop CLK] connect $best
  touch $best
  puts $report "clock [$flop getName] [$best getName] [format %.1f [expr { $best_distance / 1000.0 }]]"
}

proc branches_for { flop } {
  set branches [dict create]
  dict for {name leaf} [leaves_for $flop] {
    set buffer [driver_of $leaf]
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        dict set branches [[$iterm getNet] getName] [list [$iterm getNet] [[$buffer getMaster] getName]]
      }
    }
  }
  return $branches
}

# In sibling mode a group holds registers of one module only.
set group_index 0
while { [llength $orphans] > 0 } {
  set first [lindex $orphans 0]
  set others {}
  if { $siblings_only } {
    set same {}
    foreach flop $orphans {
      if { [module_of [$flop getName]] eq [module_of [$first getName]] } {
        lappend same $flop
      } else {
        lappend others $flop
      }
    }
    set orphans $same
  }
  set branches [branches_for $first]
  set sorted [lsort -integer -index 0 [lmap flop $orphans { list [distance $first $flop] $flop }]]
  set group [lmap pair [lrange $sorted 0 [expr { $max_fanout - 1 }]] { lindex $pair 1 }]
  set orphans [concat [lmap pair [lrange $sorted $max_fanout end] { lindex $pair 1 }] $others]

  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $group] }]
  set y [expr { $sum_y / [llength $group] }]

  set best ""
  set best_distance 0
  dict for {name branch} $branches {
    lassign $branch net master
    if { [loads $net] >= $max_fanout } { continue }
    lassign [centre [driver_of $net]] bx by
    set d [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best eq "" || $d < $best_distance } {
      set best $branch
      set best_distance $d
    }
  }
  if { $best eq "" } {
    utl::error FLW 970 "ECO: no clock branch has room for a new leaf."
  }
  lassign $best parent master
  set name "eco_clock_leaf_$group_index"
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set leaf [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } { $iterm connect $parent }
    if { [$iterm isOutputSignal] } { $iterm connect $leaf }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  touch $parent
  foreach flop $group {
    [find_iterm $flop CLK] connect $leaf
    puts $report "clock [$flop getName] $name [format %.1f [expr { $best_distance / 1000.0 }]]"
  }
  report_line "clock_leaf $name $master [llength $group] registers from [$parent getName]"
  incr group_index
}

# RESET
# Each new register takes the reset net of the nearest register of the start
# whose net has room under the fanout limit.
set reset_sources {}
foreach inst [$block getInsts] {
  if { [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0 } { continue }
  lappend reset_sources $inst
}
foreach flop $new_flops {
  set pairs {}
  foreach source [expr { $siblings_only ? [dict get $siblings [module_of [$flop getName]]] : $reset_sources }] {
    set net [[find_iterm $source RESET_B] getNet]
    if { $net ne "NULL" } { lappend pairs $net $source }
  }
  lassign [nearest_net $flop $pairs 1] best best_distance
  # Siblings whose reset nets are all full still give the nearest one, whose
  # driver the repair below may size up.
  if { $best eq "" && $siblings_only } {
    lassign [nearest_net $flop $pairs 0] best best_distance
  }
  if { $best eq "" } {
    utl::error FLW 971 "ECO: no reset net has room for [$flop getName]."
  }
  [find_iterm $flop RESET_B] connect $best
  touch $best
}

# SCAN
# The chains are traced from their inputs. A removed register was bridged
# above; each new register goes into the link of the chain that passes
# nearest, and takes its scan enable from a register of that link.
proc next_member { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [passes_scan [[$inst getMaster] getName]] } {
      set found [next_member [output_net $inst]]
      if { $found ne "" } { return $found }
    }
  }
  return ""
}

set links {}
set chain_length [dict create]
# An ECO without new registers leaves the chains alone
set chains [expr { [llength $new_flops] > 0 ? $::env(SCAN_CHAINS) : 0 }]
set first_chain [expr { [info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0 }]
for { set chain $first_chain } { $chain < $first_chain + $chains } { incr chain } {
  set net [port_net "$::env(SCAN_IN)\[$chain\]"]
  set previous ""
  set length 0
  while { 1 } {
    set scd [next_member $net]
    if { $scd eq "" } { break }
    set inst [$scd getInst]
    lappend links [list $chain $previous $inst]
    incr length
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $chain $length
  report_line "chain $chain length_before_new $length"
}

foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set best -1
  set best_cost 0
  set index 0
  foreach link $links {
    lassign $link chain previous next
    if { $siblings_only && [module_of [$next getName]] ne [module_of [$flop getName]] } {
      incr index
      continue
    }
    set cost [distance $flop $next]
    if { $previous ne "" } {
      set cost [expr { $cost + [distance $previous $flop] - [distance $previous $next] }]
    }
    if { $best < 0 || $cost < $best_cost } {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  if { $best < 0 } {
    utl::error FLW 973 "ECO: no scan link for [$flop getName]."
  }
  lassign [lindex $links $best] chain previous next
  set scd [find_iterm $next SCD]
  set scan_net [$scd getNet]
  $scd disconnect
  [find_iterm $flop SCD] connect $scan_net
  $scd connect [[find_iterm $flop Q] getNet]
  touch $scan_net
  touch [[find_iterm $flop Q] getNet]

  # Scan enable from the nearest register's net with room, else a new one
  set enable ""
  set enable_distance 0
  foreach candidate [list $next $previous] {
    if { $candidate eq "" } { continue }
    set net [[find_iterm $candidate SCE] getNet]
    if { [loads $net] < $max_fanout } {
      set enable $net
      break
    }
  }
  if { $enable eq "" } {
    foreach link $links {
      set candidate [lindex $link 2]
      set net [[find_iterm $candidate SCE] getNet]
      if { [loads $net] >= $max_fanout } { continue }
      set d [distance $flop $candidate]
      if { $enable eq "" || $d < $enable_distance } {
        set enable $net
        set enable_distance $d
      }
    }
  }
  [find_iterm $flop SCE] connect $enable
  touch $enable

  set links [lreplace $links $best $best [list $chain $previous $flop] [list $chain $flop $next]]
  dict incr chain_length $chain
  puts $report "scan [$flop getName] chain $chain after [expr { $previous eq "" ? "scan_in" : [$previous getName] }]"
}
dict for {chain length} $chain_length {
  report_line "chain $chain length $length"
}

# LEGALIZATION
# Only cells that the start did not have move; every start cell is held.
proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_places $name] && [lindex [dict get $::start_places $name] 0] ne [$inst getLocation] } {
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 969 "ECO: $moved cells of the start moved in legalization."
  }
}
# New cells are kept off the low-metal wires of the port nets, whose tracks
# they would need for pin access: a port net routed again changes the
# abstract.
source $::env(ECO_PORT_WIRES)
set port_blockages {}
foreach box $port_wire_boxes {
  lappend port_blockages [odb::dbBlockage_create $block {*}$box]
}
legalize_new

# REPAIR
# The cones were synthesized without wires. Slew, fanout and setup are
# repaired on the new cells alone: every start cell is marked untouchable,
# though buffers may still split a start net that feeds new cells.
foreach inst [$block getInsts] {
  if { [dict exists $start_places [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
# Where the ECO asks for it, the nets that the edits left alone are held too:
# the placement estimate of a routed start finds slew and timing to repair on
# nets that routing has long settled.
set held_nets {}
if { [info exists ::env(ECO_REPAIR_TOUCHED_ONLY)] } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
legalize_new
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize_new
foreach blockage $port_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if { [dict exists $start_places [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that the repairs added are named as the ECO's, so that a frozen-layout
# check can tell them from the start's cells of the same kind.
set new_flop_names [lmap flop $new_flops { $flop getName }]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_places $name] && ![string match eco_* $name] && [lsearch -exact $new_flop_names $name] < 0 } {
    $inst rename "eco_$name"
  }
}

set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_places [$inst getName]] } {
    incr added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
report_line "cells_added $added"
foreach inst [$block getInsts] {
  if { ![dict exists $start_places [$inst getName]] } {
    puts $report "added [$inst getName]"
  }
}
report_line "cells_moved 0"

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name value} $touched_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_line "nets_touched $rerouted"
set handle [open $::env(ECO_DIR)/touched.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
write_db $::env(ECO_DIR)/eco_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end

close $report
