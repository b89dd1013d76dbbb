source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLASS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# WIRES AND CLOCKS
# A placed stage is timed on estimates with ideal clocks and the trees'
# expected cost as uncertainty; a routed one on extracted wires with its
# trees. One corner a session.
set corner [lindex $::env(CORNERS) 0]
set placed [expr { ![string match 6_* $stage] && ![string match 5_* $stage] }]
if { $placed } {
  source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
  read_sdc $::env(FLOW_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  estimate_parasitics -placement
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_ROOT)/flow/common/extract.tcl
  time_on_extracted_wires class_$corner
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
  set_propagated_clock [all_clocks]
}

# TREE COST
# Before the trees, each crossing between clk_phy, clk_core and clk_cfg
# gets 0.45 ns more setup uncertainty and paths within a clock 0.15 ns
# (5% derate on about 2.5 ns of clock path on each side, and the skew).
set clocks {clk_phy clk_core clk_cfg}
set base [dict create clk_phy 0.14 clk_core 0.28 clk_cfg 0.55]
if { $placed } {
  foreach launch $clocks {
    foreach capture $clocks {
      if { [llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0 } { continue }
      set extra [expr { $launch eq $capture ? 0.15 : 0.45 }]
      set_clock_uncertainty -setup -from [get_clocks $launch] -to [get_clocks $capture] \
        [expr { [dict get $base $capture] + $extra }]
    }
  }
}

# CLASSES
proc worst { args } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } { return "none" }
  set path [lindex $paths 0]
  return [format "%+.3f %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set report [open $::env(REPORTS_DIR)/class_timing_${stage}_$corner.txt w]
puts $report "stage $stage corner $corner [expr { $placed ? {placed, tree cost as uncertainty} : {routed, propagated clocks} }]"
set classes {}
if { $::env(DESIGN_NAME) eq "lrc_top" } {
  lappend classes \
    gearbox_slices_1_2 [list -to [get_pins -quiet {u_slice1/gb_* u_slice2/gb_*}]] \
    gearbox_slices_0_3 [list -to [get_pins -quiet {u_slice0/gb_* u_slice3/gb_*}]] \
    phy_inputs [list -from [get_ports phy_*]] \
    sched_inputs [list -from [get_ports sched_* -filter "direction == input"]] \
    sched_outputs [list -to [get_ports sched_* -filter "direction == output"]] \
    axi_inputs [list -from [get_ports axi_* -filter "direction == input"]] \
    axi_outputs [list -to [get_ports axi_* -filter "direction == output"]] \
    cfg_to_phy [list -from [get_clocks clk_cfg] -to [get_clocks clk_phy]] \
    cfg_to_core [list -from [get_clocks clk_cfg] -to [get_clocks clk_core]] \
    phy_to_core [list -from [get_clocks clk_phy] -to [get_clocks clk_core]] \
    core_to_phy [list -from [get_clocks clk_core] -to [get_clocks clk_phy]] \
    within_phy [list -from [get_clocks clk_phy] -to [get_clocks clk_phy]] \
    within_core [list -from [get_clocks clk_core] -to [get_clocks clk_core]] \
    slice_outputs [list -from [get_pins -quiet {u_slice*/out_* u_slice*/load_done}]] \
    sequencer [list -to [get_cells -quiet -hierarchical u_control.u_sequencer*]]
} else {
  lappend classes \
    gearbox_inputs [list -from [get_ports gb_*]] \
    command_inputs [list -from [get_ports {cmd_* flush pop rst_n}]] \
    result_outputs [list -to [get_ports {out_* load_done}]] \
    log_outputs [list -to [get_ports log_*]] \
    pipeline [list -from [get_clocks clk_core] -to [get_clocks clk_core]]
}
foreach {name arguments} $classes {
  if { [catch { worst {*}$arguments } line] } { set line "error: $line" }
  puts $report "$name $line"
}
close $report
