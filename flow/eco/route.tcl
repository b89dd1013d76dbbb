source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DIR)/eco_grt.odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

# DETAILED ROUTING
# The router keeps the wires of the untouched nets and routes the rest, with
# the antenna repair of the flow's own routing step.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$arguments
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/5_route.odb
