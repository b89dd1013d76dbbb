# BRANCH BALANCE
# The tree builder works below the branch drivers of the clock root, and
# the root nets are kept out of it, so the four branches (clk_phy, the
# top's clk_core, the slices' clk_core and clk_cfg) are balanced only
# within themselves. Buffers at the head of a branch, between its gate and
# its driver, move the whole branch later by about 50 ps each. The latest
# branch first sheds its own while it stays the latest, and every other
# branch then gets them until its centre is within half a buffer of the
# latest. A centre is the middle of the branch's register clock arrivals,
# and slice clock pins count with the slice's own insertion.

proc branch_gate { branch } {
  return [[ord::get_db_block] findInst u_clock_root.u_${branch}_gate.u_gate]
}

# Clock pins of the registers, SRAMs and slices that a branch reaches,
# through its buffers, inverters and clock gates
proc branch_pins { branch } {
  set todo [list [[[branch_gate $branch] findITerm GCLK] getNet]]
  set pins {}
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_antenna* $master] } {
        # Diodes beside the slices' clock pins are no sinks
      } elseif { [regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend todo [$out getNet] }
        }
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc branch_times { branch inner_mid } {
  set times {}
  foreach pin [branch_pins $branch] {
    set time [get_property $pin arrival_max_rise]
    if { $time eq "" || $time eq "INF" || abs($time) > 1e6 } { continue }
    set is_slice [expr { [get_property [get_cells -of_objects $pin] ref_name] eq "lrc_slice" }]
    lappend times [expr { $is_slice ? $time + $inner_mid : $time }]
  }
  if { [llength $times] == 0 } {
    utl::error FLW 990 "No clock arrivals on the $branch branch."
  }
  return $times
}

proc branch_centre { branch inner_mid } {
  set times [branch_times $branch $inner_mid]
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]
}

# Head of a branch: the net that its gate drives, and the delay buffers
# between the gate and the branch driver, nearest the gate first
proc branch_head { branch } {
  set net [[[branch_gate $branch] findITerm GCLK] getNet]
  set gate_net $net
  set chain {}
  while { 1 } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] != 1 } { break }
    set inst [[lindex $loads 0] getInst]
    if { ![string match branch_delay* [$inst getName]] } { break }
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return [list $gate_net $chain]
}

# Nets of a head as branch_head gives it, the gate's net first
proc head_nets { head } {
  lassign $head net chain
  return [concat [list $net] [lmap inst $chain { [$inst findITerm X] getNet }]]
}

# Keeps or frees the head: its short nets stay out of the tree builder's and
# repair's reach, with its buffers and the branch driver
proc head_keep { branch keep } {
  set head [branch_head $branch]
  set nets [head_nets $head]
  set cells [lmap inst [lindex $head 1] { $inst getName }]
  foreach iterm [[lindex $nets end] getITerms] {
    if { [$iterm isInputSignal] } { lappend cells [[$iterm getInst] getName] }
  }
  set command [expr { $keep ? "set_dont_touch" : "unset_dont_touch" }]
  foreach net $nets { $command [get_nets [$net getName]] }
  foreach cell $cells { $command [get_cells $cell] }
}

proc head_add { branch } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  head_keep $branch 0
  set gate [branch_gate $branch]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 8.0 }]] \
    -buffer_name branch_delay_$branch -net_name branch_delay_${branch}_net
  set buffer [lindex [lindex [branch_head $branch] 1] 0]
  lappend ::balance_cells [$buffer getName]
  head_keep $branch 1
  return [lrange [head_nets [branch_head $branch]] 0 1]
}

# The buffer nearest the gate comes out. The gate takes over the buffer's
# output net, and the short net between them goes, so that a net named
# earlier as changed is never the one destroyed.
proc head_remove { branch } {
  head_keep $branch 0
  set gate [branch_gate $branch]
  set inst [lindex [lindex [branch_head $branch] 1] 0]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  set gate_pin [$gate findITerm GCLK]
  $gate_pin disconnect
  $gate_pin connect $output_net
  odb::dbNet_destroy $input_net
  head_keep $branch 1
  return [list $output_net]
}

proc branch_centres { inner_mid } {
  set centres {}
  foreach branch {phy core slice cfg} {
    dict set centres $branch [branch_centre $branch $inner_mid]
  }
  return $centres
}

# Returns the nets whose pins changed
proc branch_balance { inner_mid estimate } {
  set touched {}
  set half_step 0.03

  # The latest branch sheds head buffers while it stays the latest
  while { 1 } {
    set order [lsort -real -stride 2 -index 1 [branch_centres $inner_mid]]
    lassign [lrange $order end-1 end] latest latest_time
    set second_time [lindex $order end-2]
    if { [llength [lindex [branch_head $latest] 1]] == 0 } { break }
    set nets [head_remove $latest]
    eval $estimate
    if { [branch_centre $latest $inner_mid] < $second_time - $half_step } {
      head_add $latest
      eval $estimate
      break
    }
    lappend touched {*}$nets
  }

  # Every other branch is brought up to it
  set order [lsort -real -stride 2 -index 1 [branch_centres $inner_mid]]
  lassign [lrange $order end-1 end] latest target
  foreach branch {phy core slice cfg} {
    if { $branch eq $latest } { continue }
    for {set step 0} {$step < 40} {incr step} {
      if { $target - [branch_centre $branch $inner_mid] < $half_step } { break }
      set nets [head_add $branch]
      eval $estimate
      if { [branch_centre $branch $inner_mid] > $target + $half_step } {
        head_remove $branch
        eval $estimate
        break
      }
      lappend touched {*}$nets
    }
  }

  set centres [branch_centres $inner_mid]
  set values [dict values $centres]
  set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
  set heads [lmap branch {phy core slice cfg} { llength [lindex [branch_head $branch] 1] }]
  utl::info FLW 992 [format "Branch centres %s ns, spread %.3f ns; head buffers (phy core slice cfg) %s." \
    [join [lmap {branch centre} $centres { format "%s %.3f" $branch $centre }] ", "] $spread $heads]
  return $touched
}
