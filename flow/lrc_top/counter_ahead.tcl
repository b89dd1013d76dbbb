# DIVIDER COUNTER AHEAD OF THE TREE
# The divider's clock gates stand at the root of the tree, while the tree
# delays the divider counter like any other clk_phy register, so the gate
# enables have a clk_phy cycle less the tree's whole latency. The counter's
# clock pins move up the tree to the net that arrives up to
# TOP_COUNTER_AHEAD before the clock root's other register, core_phase_cfg.
# At 0.55 ns the reset register that clears the counter was 0.60 ns away,
# over the 0.5 ns launch-to-capture limit; 0.40 keeps that and the 0.8 ns
# skew limit. Hold repair pads the counter's paths to the other registers.
# Returns the nets whose pins changed.
proc loads_of { net } {
  return [llength [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]]
}

# The latest clock arrival among the registers that the counter feeds or
# is fed from, gates left out
proc counter_partners_latest {} {
  set counter [get_cells u_clock_root.div_count*]
  set counter_names [lmap cell $counter { get_full_name $cell }]
  set latest 0.0
  set ends {}
  foreach pin [get_pins -of_objects $counter -filter "direction == output"] {
    lappend ends {*}[get_fanout -from $pin -endpoints_only -flat]
  }
  foreach pin [get_pins -of_objects $counter -filter "direction == input && !is_clock"] {
    lappend ends {*}[get_fanin -to $pin -startpoints_only -flat]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if { [llength $cell] != 1 || [get_full_name $cell] in $counter_names } { continue }
    if { ![string match {*dfrbp*} [get_property $cell ref_name]] } { continue }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set time [get_property $clock_pin arrival_max_rise]
      if { $time ne "" && $time ne "INF" && $time > $latest } { set latest $time }
    }
  }
  return $latest
}

proc move_counter_ahead { ahead } {
  set reference [get_property [get_pins -of_objects [get_cells u_clock_root.core_phase_cfg*] -filter "is_clock"] arrival_max_rise]
  # No earlier than 0.45 ns before the latest register the counter talks
  # to, under the 0.5 ns launch-to-capture limit: measured against
  # core_phase_cfg alone, the counter came 0.635 ns before a retry port
  # register (top_route_23).
  set earliest [expr { max($reference - $ahead, [counter_partners_latest] - 0.45) }]
  set touched {}
  foreach pin [get_pins -of_objects [get_cells u_clock_root.div_count*] -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    set candidates {}
    set net [$iterm getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } { break }
      set input [[$driver getInst] findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } { break }
      set before [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
      if { $before < $earliest } { break }
      set net [$input getNet]
      lappend candidates $net
    }
    # The highest net that still has room under the kit's fanout limit of 8
    set target [$iterm getNet]
    foreach net [lreverse $candidates] {
      if { [loads_of $net] < 8 } {
        set target $net
        break
      }
    }
    if { $target ne [$iterm getNet] } {
      lappend touched [$iterm getNet] $target
      $iterm disconnect
      $iterm connect $target

      # The net's driver also reaches the counter now: at its old size the
      # counter's clock pin saw 158 ps of slew at the typical corner, over
      # the 150 ps limit (top_route_22).
      set driver [[$target getFirstOutput] getInst]
      if { [regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size] && $size < 8 } {
        replace_cell [$driver getName] sg13g2_buf_8
        if { [info exists ::balance_cells] } { lappend ::balance_cells [$driver getName] }
        set input [[$driver findITerm A] getNet]
        if { $input ne "NULL" } { lappend touched $input }
      }
    }
  }
  utl::info FLW 986 [format "Divider counter: %d clock pins moved up the tree, to no earlier than %.3f ns (core_phase_cfg at %.3f ns)." \
    [expr { [llength $touched] / 2 }] $earliest $reference]
  return $touched
}
