set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set chain_count $::env(SCAN_CHAINS)
set first_bit $::env(SCAN_FIRST_BIT)

# ROOT CHAIN
# Registers clocked from the clock root net ahead of the tree get a chain
# of their own on the first bit, in the order given, ending in a lockup
# latch on the root clock. Their shift paths then stay at the root, and the
# port sees data that changes half a period after the root edge.
set root_members {}
set assigned [dict create]
if { [info exists ::env(SCAN_ROOT_CELLS)] && $::env(SCAN_ROOT_CELLS) ne "" } {
  foreach pattern $::env(SCAN_ROOT_CELLS) {
    set found {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if { [string match $pattern $name] && [$inst findITerm SCD] ne "NULL" } {
        lappend found [list $name $inst]
      }
    }
    if { [llength $found] == 0 } {
      utl::error FLW 947 "No scan flop matches the root chain pattern $pattern."
    }
    foreach item [lsort -index 0 $found] {
      lassign $item name inst
      if { [dict exists $assigned [$inst getName]] } { continue }
      dict set assigned [$inst getName] root
      lappend root_members $inst
    }
  }
  incr chain_count -1
}

# SCAN FLOPS BY CLOCK
# Other chains keep to one clock domain, since no lockup latches are
# inserted there
set domains [dict create]
foreach clock $::env(SCAN_CLOCKS) {
  dict set domains $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { $inst eq "NULL" || [$inst findITerm SCD] eq "NULL" || [dict exists $assigned [$inst getName]] } {
      continue
    }
    dict set assigned [$inst getName] $clock
    dict lappend domains $clock $inst
  }
}
set total [dict size $assigned]
set unclocked 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" && ![dict exists $assigned [$inst getName]] } {
    utl::warn FLW 940 "Scan flop [$inst getName] is on none of $::env(SCAN_CLOCKS)."
    incr unclocked
  }
}
if { $unclocked > 0 } {
  utl::error FLW 941 "$unclocked scan flops have no clock domain."
}

# CHAINS PER DOMAIN
# Domains share the chains by flop count. Each domain is then cut into
# strips from west to east, with a chain winding up each strip.
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  set share [expr { int(ceil(double([llength $flops]) / $max_length)) }]
  dict set shares $clock $share
  incr given $share
}
while { $given < $chain_count } {
  # Next chain to the domain with the longest chains
  set longest ""
  set longest_length 0
  dict for {clock flops} $domains {
    set length [expr { double([llength $flops]) / max(1, [dict get $shares $clock]) }]
    if { $length > $longest_length } {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
  incr given
}
if { $given > $chain_count } {
  utl::error FLW 942 "$total scan flops need $given chains of at most $max_length, only $chain_count ports."
}

proc location_x { inst } { return [lindex [$inst getLocation] 0] }

# Serpentine order: bands four rows high from south to north (or north to
# south), run west to east and east to west in turn
proc serpentine { insts {southward 0} } {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band [expr { 4 * [$site getHeight] }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend keyed [list [expr { $southward ? -$row : $row }] [expr { $row % 2 ? -$x : $x }] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

# Remove a net that only its driver holds, with the driver and what
# drives that in turn (the tie cell and buffer of a tied scan output)
proc remove_dangling { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

proc scan_port { block bterm_name } {
  set bterm [$block findBTerm $bterm_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 943 "No scan port $bterm_name."
  }
  return $bterm
}

# Net at a chain's scan input port, made if the port has none
proc chain_input { block chain } {
  set scan_in [scan_port $block "$::env(SCAN_IN)\[$chain\]"]
  set in_net [$scan_in getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "$::env(SCAN_IN)_$chain"]
    $scan_in connect $in_net
  }
  return $in_net
}

# Members in order from the given net; returns the last member's output net
proc stitch_members { previous members } {
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# The scan output was tied low in the netlist: the given net drives it now
proc drive_scan_out { block chain net } {
  set scan_out [scan_port $block "$::env(SCAN_OUT)\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_dangling $tie_net
  $scan_out connect $net
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
set chain $first_bit

if { [llength $root_members] > 0 } {
  set previous [stitch_members [chain_input $block $chain] $root_members]

  # Lockup latch, open while the root clock is low, and its tie
  set last [lindex $root_members end]
  set prefix [lindex [split [string map {\\ {}} [$last getName]] .] 0]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] "${prefix}.scan_lockup"]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_TIE)] "${prefix}.scan_lockup_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}.scan_lockup_reset_n"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set latch_net [odb::dbNet_create $block "${prefix}.scan_lockup_q"]
  [$latch findITerm Q] connect $latch_net
  lassign [$last getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }

  drive_scan_out $block $chain $latch_net
  puts $report "$chain root [llength $root_members] [[lindex $root_members 0] getName] [$last getName]"
  utl::info FLW 948 "Scan chain $chain at the clock root: [llength $root_members] flops and a lockup latch."
  incr chain
}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  if { $share == 0 } { continue }
  set flops [lsort -command {apply {{a b} { expr { [location_x $a] - [location_x $b] } }}} $flops]
  set per_chain [expr { int(ceil(double([llength $flops]) / $share)) }]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $flops [expr { $part * $per_chain }] [expr { ($part + 1) * $per_chain - 1 }]]
    if { [llength $members] == 0 } {
      utl::error FLW 946 "Chain $chain on $clock gets no flops."
    }
    # With both chain ports on the south edge, a chain climbs its west half
    # and comes down its east half, so that it ends beside its scan output
    # rather than a core's height away from it.
    if { [info exists ::env(SCAN_RETURN)] && $::env(SCAN_RETURN) } {
      set half [expr { [llength $members] / 2 }]
      set members [concat [serpentine [lrange $members 0 [expr { $half - 1 }]]] \
        [serpentine [lrange $members $half end] 1]]
    } else {
      set members [serpentine $members]
    }

    # A chain that ends on a synchronizer's first stage fails the crossing
    # check, so synchronizer flops move off the end
    set end [llength $members]
    while { $end > 0 && [matches_any [[lindex $members [expr { $end - 1 }]] getName] $::env(SCAN_NO_END)] } {
      incr end -1
    }
    if { $end == 0 } {
      utl::error FLW 944 "Chain $chain holds only synchronizer flops."
    }
    set members [concat [lrange $members $end end] [lrange $members 0 [expr { $end - 1 }]]]

    drive_scan_out $block $chain [stitch_members [chain_input $block $chain] $members]
    puts $report "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    utl::info FLW 945 "Scan chain $chain on $clock: [llength $members] flops."
    incr chain
  }
}
close $report
