source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc

# DEF FOR THE OPEN TOOLS
write_def $::env(RESULTS_DIR)/$stage.def
if { $stage eq "2_floorplan" } {
  exit
}

# TIMING
# Placed timing with 5% on-chip variation, whatever the SDC sets
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set summary [open $::env(REPORTS_DIR)/route_trial_$stage.txt w]
proc worst_of { paths } {
  if { [llength $paths] == 0 } { return none }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_delay max -to $clock -corner slow -group_path_count 1]
  set hold [find_timing_paths -path_delay min -to $clock -corner fast -group_path_count 1]
  puts $summary "clock $name setup_wns [worst_of $setup] hold_wns [worst_of $hold]"
}
# Paths launched on each clock, for the crossings (clk_phy to clk_core)
foreach clock [all_clocks] {
  set setup [find_timing_paths -path_delay max -from $clock -corner slow -group_path_count 1]
  puts $summary "launch [get_name $clock] setup_wns [worst_of $setup]"
}
puts $summary "setup_tns [format %.3f [total_negative_slack -corner slow -max]]"
puts $summary "hold_tns [format %.3f [total_negative_slack -corner fast -min]]"

set paths_file $::env(REPORTS_DIR)/worst_paths_$stage.txt
file delete $paths_file
foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -corner slow -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout cap slew} -format full -digits 3 >> $paths_file
  report_checks -path_delay max -from $clock -corner slow -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -format full -digits 3 >> $paths_file
}

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
}
puts $summary "cell_area_um2 [format %.0f $cell_area]"

# GLOBAL ROUTE
# Overflow is summed over the crowded gcell edges of the congestion report
set report_file $::env(REPORTS_DIR)/congestion_$stage.rpt
file delete $report_file
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report_file
set edges 0
set overflow 0
set worst 0
if { [file exists $report_file] } {
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if { [regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] } {
      incr edges
      incr overflow [expr { max(0, $usage - $capacity) }]
      set worst [expr { max($worst, 100 * $usage / max(1, $capacity)) }]
    }
  }
  close $report
}
puts $summary "overflow $overflow"
puts $summary "overflow_edges $edges"
puts $summary "worst_usage_pct $worst"
close $summary
