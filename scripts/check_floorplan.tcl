set failures 0
set level $::env(LEVEL)

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "ok   $message"
}

proc check { condition message } {
  if { [uplevel 1 [list expr $condition]] } { pass $message } else { fail $message }
}

# INPUTS
# The top also needs FLOW_BUILD, for the slice abstract
foreach name {LEVEL DEF CONFIG PLATFORM_DIR SRAM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(DEF) {*}$::env(CONFIG)] {
  if { ![file readable $file] } {
    puts "FAIL $file cannot be read"
    exit 1
  }
}

# TARGETS
# Slice utilization is cell area over the core less the SRAMs and their
# keep-outs: 63% with 3 points either way.
set slice_utilization 0.63
set utilization_tolerance 0.03
set halo 20.0
set max_chain 1200
set targets [dict create \
  lrc_slice [dict create chains 4 scan_in scan_in scan_out scan_out first 0 \
    min_layer Metal2 max_layer Metal5 \
    edges {south {gb_* clk_core rst_n cmd_* flush pop scan_*} north {out_* log_* load_done}}] \
  lrc_top [dict create chains 16 scan_in scan_in scan_out scan_out first 16 \
    min_layer Metal2 max_layer TopMetal1 \
    edges {south {phy_* sched_* clk_phy} north {axi_* cfg_* clk_core_out clk_cfg_out} west {rst_* scan_*}}]]
if { ![dict exists $targets $level] } {
  puts "FAIL unknown level $level"
  exit 1
}
set target [dict get $targets $level]

# LOAD
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
if { $level eq "lrc_top" } {
  read_lef $::env(FLOW_BUILD)/lrc_slice/views/lrc_slice.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { $value / double($::dbu) }] }
proc area_um2 { box } {
  return [expr { [um [expr { [$box xMax] - [$box xMin] }]] * [um [expr { [$box yMax] - [$box yMin] }]] }]
}

# FLOW SETTINGS
# CONFIG lists the level's settings and then the shared ones that it
# includes at its end, where a plain assignment wins and ?= does not.
set settings [dict create]
foreach file $::env(CONFIG) {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if { [regexp {^\s*export\s+([A-Z_0-9]+)\s*(\??)=\s*(.*?)\s*$} $line -> name weak value] } {
      if { $weak eq "" || ![dict exists $settings $name] } {
        dict set settings $name $value
      }
    }
  }
  close $config
}
foreach {name expected} [list MIN_ROUTING_LAYER [dict get $target min_layer] \
  MAX_ROUTING_LAYER [dict get $target max_layer] SCAN_CHAINS [dict get $target chains] \
  SCAN_MAX_LENGTH $max_chain] {
  set value [expr { [dict exists $settings $name] ? [dict get $settings $name] : "unset" }]
  check { $value eq $expected } "flow setting $name is $value (target $expected)"
}

# Layer of a name, by its routing level
set tech [[ord::get_db] getTech]
proc routing_level { name } {
  set layer [$::tech findLayer $name]
  if { $layer eq "NULL" } { return -1 }
  return [$layer getRoutingLevel]
}
set max_level [routing_level [dict get $target max_layer]]

# PINS
proc edge_of { bterm } {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set distances [dict create west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
        south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
      return [list [lindex [lsort -stride 2 -index 1 -integer $distances] 0] [[$box getTechLayer] getName]]
    }
  }
  return {unplaced none}
}
set pin_misses 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  incr pin_count
  set name [$bterm getName]
  set expected none
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } { set expected $edge }
    }
  }
  lassign [edge_of $bterm] edge layer
  if { $edge ne $expected } {
    fail "pin $name on the $edge edge, target $expected"
    incr pin_misses
  } elseif { [routing_level $layer] > $max_level } {
    fail "pin $name on $layer, above [dict get $target max_layer]"
    incr pin_misses
  }
}
check { $pin_misses == 0 && $pin_count > 0 } "$pin_count signal pins on their edges and layers"

# SIGNAL WIRES
# Read from the DEF's NETS section, since the database gives no shapes of
# a routed wire here
set def_handle [open $::env(DEF)]
set def_text [read $def_handle]
close $def_handle
set high_wires 0
set nets_start [string first "\nNETS " $def_text]
if { $nets_start >= 0 } {
  set nets_text [string range $def_text $nets_start [string first "\nEND NETS" $def_text $nets_start]]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets_text] {
    set tech_layer [$tech findLayer $layer]
    if { $tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $max_level } { incr high_wires }
  }
}
check { $high_wires == 0 } "$high_wires signal wire segments above [dict get $target max_layer]"

# TOPMETAL2 SPACING
# Lines wider than 5 um keep 5 um from a neighbour they run beside for more
# than 50 um (the kit's TM2.bR), supply straps included.
set tm2 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
        lappend tm2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [expr { 5.0 * $dbu }]
set run [expr { 50.0 * $dbu }]
set close_pairs 0
for {set i 0} {$i < [llength $tm2]} {incr i} {
  lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1
  for {set j [expr { $i + 1 }]} {$j < [llength $tm2]} {incr j} {
    lassign [lindex $tm2 $j] bx0 by0 bx1 by1
    set width [expr { max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) }]
    if { $width <= $wide } { continue }
    set x_run [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set y_run [expr { min($ay1, $by1) - max($ay0, $by0) }]
    set gap [expr { max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1)) }]
    if { $gap > 0 && $gap < $wide && max($x_run, $y_run) > $run } { incr close_pairs }
  }
}
check { $close_pairs == 0 } "[llength $tm2] TopMetal2 shapes, $close_pairs wide pairs closer than 5 um over 50 um"

# PLACEMENT
set unplaced 0
set flops 0
set plain_flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } { incr unplaced }
  if { [$master isBlock] } { continue }
  set name [$master getName]
  if { [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } { continue }
  set cell_area [expr { $cell_area + [area_um2 [$inst getBBox]] }]
  if { [string match sg13g2_sdf* $name] } { incr flops }
  if { [regexp {^sg13g2_df} $name] } { incr plain_flops }
}
check { $unplaced == 0 } "$unplaced instances unplaced"
check { $plain_flops == 0 && $flops > 0 } "$flops scan flops, $plain_flops flops without scan"

# SCAN CHAINS
# Each chain is traced through the netlist from its scan input port to its
# scan output port, across the buffers, inverters and delay cells that
# repair puts into the shift paths, and the lockup latch that ends the
# clock root's chain.
proc is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate|dllrq)} [[$inst getMaster] getName]]
}
proc buffered { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A D} && [is_buffer [$iterm getInst]] } {
      foreach pin {X Y Q} {
        set output [[$iterm getInst] findITerm $pin]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets {*}[buffered [$output getNet]]
        }
      }
    }
  }
  lappend nets $net
  return $nets
}
proc scd_loads { net } {
  set loads {}
  foreach tree_net [buffered $net] {
    foreach iterm [$tree_net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SCD" } { lappend loads [$iterm getInst] }
    }
  }
  return $loads
}
proc reaches { net bterm } {
  return [expr { [$bterm getNet] in [buffered $net] }]
}
set chained 0
set first [dict get $target first]
for {set chain $first} {$chain < $first + [dict get $target chains]} {incr chain} {
  set scan_in [$block findBTerm "[dict get $target scan_in]\[$chain\]"]
  set scan_out [$block findBTerm "[dict get $target scan_out]\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL" } {
    fail "chain $chain has no connected scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set broken ""
  while { 1 } {
    set loads [scd_loads $net]
    if { [llength $loads] == 0 } { break }
    if { [llength $loads] > 1 } { set broken "forks at [$net getName]"; break }
    set last [lindex $loads 0]
    incr length
    if { $length > 100000 } { set broken "loops"; break }
    set net [[$last findITerm Q] getNet]
    if { $net eq "NULL" } { set broken "stops at [$last getName]"; break }
  }
  if { $broken ne "" } {
    fail "chain $chain $broken"
  } elseif { ![reaches $net $scan_out] } {
    fail "chain $chain stops after $length flops at [expr { $last eq "" ? "its input" : [$last getName] }], short of [$scan_out getName]"
  } else {
    check { $length > 0 && $length < $max_chain } "chain $chain: $length flops (under $max_chain)"
    check { ![string match -nocase *sync* [$last getName]] } "chain $chain ends on [$last getName], no synchronizer"
    incr chained $length
  }
}
if { $level eq "lrc_slice" } {
  check { $chained == $flops } "$chained of $flops scan flops on the chains"
} else {
  check { $chained <= $flops && $chained > 0 } "$chained of the top's $flops scan flops on its own chains"
}

# MACROS
proc pin_side { inst } {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } { continue }
    set pin_box [$iterm getBBox]
    lappend xs [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    lappend ys [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  }
  set distance [dict create \
    west [expr { [tcl::mathfunc::max {*}$xs] - [$box xMin] }] \
    east [expr { [$box xMax] - [tcl::mathfunc::min {*}$xs] }] \
    south [expr { [tcl::mathfunc::max {*}$ys] - [$box yMin] }] \
    north [expr { [$box yMax] - [tcl::mathfunc::min {*}$ys] }]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}

# Band of a given depth along the pin edge of a macro
proc pin_band { inst depth } {
  set box [$inst getBBox]
  set d [expr { round($depth * $::dbu) }]
  switch [pin_side $inst] {
    east { return [list [$box xMax] [$box yMin] [expr { [$box xMax] + $d }] [$box yMax]] }
    west { return [list [expr { [$box xMin] - $d }] [$box yMin] [$box xMin] [$box yMax]] }
    north { return [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $d }]] }
    south { return [list [$box xMin] [expr { [$box yMin] - $d }] [$box xMax] [$box yMin]] }
  }
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
  set h [expr { min($ay1, $by1) - max($ay0, $by0) }]
  if { $w <= 0 || $h <= 0 } { return 0.0 }
  return [expr { double($w) * $h }]
}

set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } { lappend srams $inst }
}

# Hard placement blockages and the cells placed in a region
set blockages {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc cells_in { region } {
  set count 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    set box [$inst getBBox]
    if { [overlap $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0 } { incr count }
  }
  return $count
}

set keepout_area 0.0
foreach sram $srams {
  set name [$sram getName]
  set band [pin_band $sram $halo]
  set covered 0.0
  foreach blockage $blockages {
    set covered [expr { $covered + [overlap $band $blockage] }]
  }
  set band_area [overlap $band $band]
  check { $covered >= 0.999 * $band_area } "$name keeps a $halo um blockage on its [pin_side $sram] pin edge"
  check { [cells_in $band] == 0 } "$name has no cells in its pin-side keep-out"
  set keepout_area [expr { $keepout_area + [area_um2 [$sram getBBox]] + $band_area / double($dbu * $dbu) }]
}

# LEVEL TARGETS
set core [$block getCoreArea]
if { $level eq "lrc_slice" } {
  set columns {}
  set checks {}
  foreach sram $srams {
    if { [[$sram getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist" } { lappend columns $sram } else { lappend checks $sram }
  }
  check { [llength $columns] == 4 && [llength $checks] == 2 } "four 256x64 and two 256x16 SRAMs"

  # Columns turned R90 with their pins on the long side, in facing pairs
  foreach sram [concat $columns $checks] {
    set side [pin_side $sram]
    check { [$sram getOrient] in {R90 MXR90 R270 MYR90} && $side in {east west} } \
      "[$sram getName] turned to a column ([$sram getOrient]), pins $side"
  }
  foreach sram $columns {
    set box [$sram getBBox]
    set facing 0
    foreach other $columns {
      if { $other eq $sram } { continue }
      set other_box [$other getBBox]
      set shared [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
      if { $shared <= 0 } { continue }
      if { [pin_side $sram] eq "east" && [pin_side $other] eq "west" && [$other_box xMin] >= [$box xMax] + 2 * $halo * $dbu } { set facing 1 }
      if { [pin_side $sram] eq "west" && [pin_side $other] eq "east" && [$other_box xMax] + 2 * $halo * $dbu <= [$box xMin] } { set facing 1 }
    }
    check { $facing } "[$sram getName] faces another column across a logic band"
  }
  foreach sram $checks {
    set box [$sram getBBox]
    check { [$box yMax] <= [tcl::mathfunc::min {*}[lmap c $columns { [$c getBBox] yMin }]] } \
      "[$sram getName] lies south of the columns"
  }

  set free [expr { [area_um2 $core] - $keepout_area }]
  set utilization [expr { $cell_area / $free }]
  check { abs($utilization - $slice_utilization) <= $utilization_tolerance } \
    [format "utilization %.1f%% of %.0f um2 (target %.0f%% +- %.0f)" [expr { 100 * $utilization }] $free \
      [expr { 100 * $slice_utilization }] [expr { 100 * $utilization_tolerance }]]
} else {
  set die [$block getDieArea]
  set width [um [expr { [$die xMax] - [$die xMin] }]]
  set height [um [expr { [$die yMax] - [$die yMin] }]]
  check { $width * $height < 7.0e6 } [format "outline %.0f x %.0f um, %.2f mm2 (under 7)" $width $height [expr { $width * $height / 1e6 }]]
  check { $width / $height >= 1.7 && $width / $height <= 2.3 } [format "aspect %.2f, long edges north and south" [expr { $width / $height }]]

  set slices {}
  foreach index {0 1 2 3} {
    set slice [$block findInst u_slice$index]
    if { $slice eq "NULL" || [[$slice getMaster] getName] ne "lrc_slice" } {
      fail "no slice u_slice$index"
      continue
    }
    lappend slices $slice
  }
  if { [llength $slices] == 4 } {
    for {set index 1} {$index < 4} {incr index} {
      set west [[lindex $slices [expr { $index - 1 }]] getBBox]
      set east [[lindex $slices $index] getBBox]
      set channel [um [expr { [$east xMin] - [$west xMax] }]]
      check { $channel >= 0 && $channel <= 40.0 } [format "channel u_slice%d to u_slice%d is %.1f um (at most 40)" [expr { $index - 1 }] $index $channel]
      set region [list [$west xMax] [expr { max([$west yMin], [$east yMin]) }] [$east xMin] [expr { min([$west yMax], [$east yMax]) }]]
      check { [cells_in $region] == 0 } "nothing of the top in channel [expr { $index - 1 }]"
      check { [$east yMin] == [$west yMin] } "u_slice$index in the row of u_slice[expr { $index - 1 }]"
    }
    set row_box [[lindex $slices 0] getBBox]
    set south [um [expr { [$row_box yMin] - [$core yMin] }]]
    set north [um [expr { [$core yMax] - [$row_box yMax] }]]
    check { $south >= 150 } [format "south strip %.0f um (at least 150)" $south]
    check { $north >= 260 } [format "north strip %.0f um (at least 260)" $north]
    foreach sram $srams {
      check { [[$sram getBBox] yMin] >= [$row_box yMax] } "[$sram getName] in the north strip"
    }

    # Control side in the north strip, PHY side and gearbox in the south
    set sides [dict create north {u_control.} south {u_capture_ u_framing. u_intake. u_retry_port. g_slice}]
    dict for {strip prefixes} $sides {
      set total 0
      set inside 0
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
          if { [string first $prefix $name] != 0 } { continue }
          incr total
          set y [[$inst getBBox] yMin]
          if { ($strip eq "north" && $y >= [$row_box yMax]) || ($strip eq "south" && $y < [$row_box yMin]) } { incr inside }
          break
        }
      }
      if { $total == 0 } {
        fail "no cells of [join $prefixes {, }] for the $strip strip"
      } else {
        check { $inside >= 0.9 * $total } [format "%d of %d cells of %s in the %s strip (at least 90%%)" $inside $total [join $prefixes {, }] $strip]
      }
    }
  }
}

if { $failures > 0 } {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
