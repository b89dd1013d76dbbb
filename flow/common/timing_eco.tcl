source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# TIMING ECO
# The last setup and hold misses of a routed level are repaired on its own
# database: the fill cells come out, the router's repair sizes and buffers
# on extracted wires and routes what it touched, and the rows are filled
# again. The constraints are read as sign-off reads them, with the trees.
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$::env(DESIGN_NAME)_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/extract.tcl
restore_cut_resistances
set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
source $::env(TIMING_ECO_HOOK)
filler_placement $::env(FILL_CELLS)
check_placement
utl::info FLW 960 "Timing ECO: [expr { [llength [$block getInsts]] - $before }] cells more, fill cells included."
write_db $::env(RESULTS_DIR)/5_route.odb
