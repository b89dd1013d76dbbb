source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb

# HOLD IN SHIFT
# The flow repairs against the functional constraints alone. Ends that
# miss hold in shift, such as ports timed on scan_clk, are listed here for
# the hold fix before the fill cells go in.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/extract.tcl
time_on_extracted_wires shift_hold

# The port budgets count from the mean clock arrival, so the constraints
# are read once the wires are in.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$::env(DESIGN_NAME)_shift.sdc
set_propagated_clock [all_clocks]

# Output ports keep the wider margin of the hold fix, and paths from input
# ports a margin of their own. Listed first, an end reached from an input
# takes that margin.
set list [open $::env(RESULTS_DIR)/shift_hold.txt w]
set paths {}
set inputs [all_inputs -no_clocks]
if { [llength $inputs] > 0 } {
  set paths [find_timing_paths -path_delay min -from $inputs -slack_max $::env(ROUTED_INPUT_HOLD_MARGIN) \
    -group_path_count 10000 -endpoint_path_count 1]
}
set input_ends [lmap path $paths { get_full_name [get_property $path endpoint] }]
lappend paths {*}[find_timing_paths -path_delay min -slack_max $::env(ROUTED_HOLD_MARGIN) \
  -group_path_count 10000 -endpoint_path_count 1]
if { [llength [all_outputs]] > 0 } {
  lappend paths {*}[find_timing_paths -path_delay min -to [all_outputs] -slack_max $::env(ROUTED_OUTPUT_HOLD_MARGIN) \
    -group_path_count 10000 -endpoint_path_count 1]
}
set listed {}
foreach path $paths {
  if { [get_full_name [get_property $path endpoint]] in $listed } { continue }
  lappend listed [get_full_name [get_property $path endpoint]]
  set pin [get_property $path endpoint]
  set kind [expr { [get_ports -quiet [get_full_name $pin]] ne "" ? "port" : \
    ([get_full_name $pin] in $input_ends ? "input" : "pin") }]
  puts $list [list $kind [get_full_name $pin] [format %.3f [get_property $path slack]]]
}
puts $list end
close $list
