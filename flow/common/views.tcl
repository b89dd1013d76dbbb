source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).odb

# The constraints are read afresh with LRC_VIEWS set, which leaves out the
# driving cells: a model counts the driver into every arc. Behind the tree
# the clock is propagated, so the models carry the slice's own insertion.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/extract.tcl
time_on_extracted_wires views_$::env(CORNERS)
set ::env(LRC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output.
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
