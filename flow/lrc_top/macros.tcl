source $::env(FLOW_ROOT)/flow/common/macro_utils.tcl

set core [$::block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]
if { [info exists ::env(TOP_CHANNELS)] } {
  set channels $::env(TOP_CHANNELS)
} else {
  set channels [lrepeat 3 $::env(TOP_CHANNEL)]
}
set halo $::env(TOP_SRAM_HALO)

# SLICE ROW
# West to east in index order, unmirrored, so that each slice's gearbox
# pins face the phase registers below it
set y_row [row_above [expr { $y0 + $::env(TOP_SOUTH_STRIP) }]]
set x $::env(TOP_ROW_X)
set slices {}
foreach index {0 1 2 3} {
  set slice [find_macro u_slice$index]
  $slice setOrient R0
  $slice setLocation [dbu [site_right $x]] [dbu $y_row]
  $slice setPlacementStatus FIRM
  lappend slices $slice
  if { $index < 3 } {
    set x [expr { [east_of $slice] + [lindex $channels $index] }]
  }
}

# Channels take nothing of the top
set row_box [[lindex $slices 0] getBBox]
foreach west [lrange $slices 0 2] east [lrange $slices 1 3] {
  odb::dbBlockage_create $::block [[$west getBBox] xMax] [$row_box yMin] [[$east getBBox] xMin] [$row_box yMax]
}

# Pins of every slice edge are reached through the gcell row beside it,
# which the top's cells would otherwise crowd with their own wires. On the
# compact outline no cell is placed within TOP_EDGE_KEEPOUT of a slice's
# north or south edge.
if { [info exists ::env(TOP_EDGE_KEEPOUT)] } {
  set keepout [dbu $::env(TOP_EDGE_KEEPOUT)]
  foreach slice $slices {
    set box [$slice getBBox]
    odb::dbBlockage_create $::block [$box xMin] [expr { [$box yMin] - $keepout }] [$box xMax] [$box yMin]
    odb::dbBlockage_create $::block [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $keepout }]
  }
}

# The intake's buses to the descriptor store enter the middle channel right
# above the clock root, and cells at its mouth left the vertical gcell edges
# there over capacity (top_route_38: 4 tracks). The strip below the mouth
# keeps no cells for TOP_MOUTH_DEPTH microns.
set middle_west [[lindex $slices 1] getBBox]
set middle_east [[lindex $slices 2] getBBox]
set mouth_margin [dbu 10]
odb::dbBlockage_create $::block [expr { [$middle_west xMax] - $mouth_margin }] \
  [expr { [$row_box yMin] - [dbu $::env(TOP_MOUTH_DEPTH)] }] [expr { [$middle_east xMin] + $mouth_margin }] [$row_box yMin]

# DESCRIPTOR SRAM
# At the north edge, pins toward the sequencer
foreach sram [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
  set width [um [[$sram getMaster] getWidth]]
  set height [um [[$sram getMaster] getHeight]]
  set y [expr { floor(($y1 - $height) / 3.78) * 3.78 }]
  place_macro_at $sram [expr { ($x0 + $x1 - $width) / 2 }] $y south
  pin_side_keepout $sram $halo
}


# SCOREBOARD FENCE
# Left free, the placer put the scoreboard's 512 arrival flops beside
# framing in the south strip. The scoreboard is held to the lower part of
# the north strip instead; the rest of that strip stays free for the
# sequencer, descriptor store, AXI output and registers. Note that the
# placer keeps every other cell out of the fence, buffers added later too.
# The fence and the north pins take the middle TOP_NORTH_WIDTH of the
# strip: spread over the full width, the north logic put clock sinks 3.4 mm
# from the root, and the tree's insertion over 5.1 ns at the slow corner.
# On the compact outline the sequencer's ID queue joins the fence as well.
# Left free, its entries went to the south strip while its read multiplexer
# stayed north, so every entry crossed the middle channel (top_compact_d279).
set region [odb::dbRegion_create $::block scoreboard]
$region setRegionType INCLUSIVE
set fence_top [expr { [$row_box yMax] + round($::env(TOP_FENCE_SHARE) * ([$core yMax] - [$row_box yMax])) }]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set half_width [dbu [expr { $::env(TOP_NORTH_WIDTH) / 2.0 }]]
odb::dbBox_create $region [expr { $middle - $half_width }] [$row_box yMax] [expr { $middle + $half_width }] $fence_top
set group [odb::dbGroup_create $region scoreboard]
set count 0
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [lsearch -exact [lmap prefix $::env(TOP_FENCE_CELLS) { string first $prefix $name }] 0] >= 0 } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 936 "Scoreboard fence holds $count registers."

# SCOREBOARD LOGIC
# Synthesis names only the scoreboard's registers, so its tag decoders and
# read multiplexers were kept out of the fence and piled up along its east
# and west edges, where Metal3 overflowed in global routing (top_route_24).
# A cell joins the fence when its output drives fence cells alone, or when
# half or more of its inputs come from fence cells.
proc in_fence { inst group } {
  return [expr { $inst ne "NULL" && [$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq [$group getName] }]
}

for { set pass 1 } { $pass <= $::env(TOP_FENCE_PASSES) } { incr pass } {
  set joining {}
  foreach inst [$::block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set inputs 0
    set fence_inputs 0
    set sinks 0
    set fence_sinks 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        incr inputs
        set driver [$net getFirstOutput]
        if { $driver ne "NULL" && [in_fence [$driver getInst] $group] } {
          incr fence_inputs
        }
      } elseif { [$iterm isOutputSignal] } {
        incr sinks [llength [$net getBTerms]]
        foreach sink [$net getITerms] {
          if { [$sink isInputSignal] } {
            incr sinks
            if { [in_fence [$sink getInst] $group] } {
              incr fence_sinks
            }
          }
        }
      }
    }
    if { ($sinks > 0 && $fence_sinks == $sinks) || ($inputs > 0 && 2 * $fence_inputs >= $inputs) } {
      lappend joining $inst
    }
  }
  foreach inst $joining {
    $group addInst $inst
  }
  utl::info FLW 938 "Scoreboard fence, pass $pass: [llength $joining] cells join."
  if { [llength $joining] == 0 } {
    break
  }
}

# CLOCK ROOT
# Left free, the placer drew the root mux and the divider gates to the
# scan and reset pins at the west edge, and the tree then ran 4.8 mm to
# the far corner (5.4 ns of insertion at the slow corner). The clock root
# is held at the middle of the south edge, beside the clk_phy pin. The
# phase and reset registers go there too: left free, the block reset
# register and core_phase_cfg went to the north strip, after their loads,
# and were the clk_phy tree's latest sinks by 0.25 ns (run top_route_36).
set root_half [dbu $::env(TOP_ROOT_HALF_WIDTH)]
set region [odb::dbRegion_create $::block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { $middle - $root_half }] [$core yMin] [expr { $middle + $root_half }] \
  [expr { [$core yMin] + [dbu $::env(TOP_ROOT_HEIGHT)] }]
set group [odb::dbGroup_create $region clock_root]
set count 0
foreach inst [$::block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [lsearch -exact [lmap pattern $::env(TOP_ROOT_CELLS) { string match $pattern $name }] 1] >= 0 } {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 937 "Region clock_root holds $count cells."
