# DEF of one stage database, for the open tools and the placed-design checks
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
write_def $::env(RESULTS_DIR)/$stage.def
