# PHY, scheduler and clk_phy on the south edge, AXI and registers with the
# forwarded clocks on the north edge, resets and test on the west edge.
set edges [dict create \
  bottom [get_ports {phy_* sched_*}] \
  top [get_ports {axi_* cfg_* clk_core_out clk_cfg_out}] \
  left [get_ports {rst_* scan_*}]]

# The north pins take the middle of their edge, over the north logic
set middle [expr { ([lindex $::env(CORE_AREA) 0] + [lindex $::env(CORE_AREA) 2]) / 2 }]
set north [expr { $::env(TOP_NORTH_WIDTH) / 2.0 - 100 }]
set spans [dict create bottom * top [expr { $middle - $north }]-[expr { $middle + $north }] left *]

set placed 0
dict for {edge ports} $edges {
  set names [lmap port $ports { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:[dict get $spans $edge]
  incr placed [llength $names]
}
# The clock enters at the middle of the south edge, where its root is held
set_io_pin_constraint -pin_names clk_phy -region bottom:[expr { $middle - 20 }]-[expr { $middle + 20 }]
incr placed

set ports [expr { [llength [all_inputs]] + [llength [all_outputs]] }]
if { $placed != $ports } {
  utl::error FLW 911 "[expr { $ports - $placed }] top ports have no edge."
}
