# PHY and scheduler on the south edge, AXI and registers with the
# forwarded clocks on the north edge, resets and test on the west edge.
set edges [dict create \
  bottom [get_ports {phy_* sched_* clk_phy}] \
  top [get_ports {axi_* cfg_* clk_core_out clk_cfg_out}] \
  left [get_ports {rst_* scan_*}]]

set placed 0
dict for {edge ports} $edges {
  set names [lmap port $ports { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $edge:*
  incr placed [llength $names]
}
set ports [expr { [llength [all_inputs]] + [llength [all_outputs]] }]
if { $placed != $ports } {
  utl::error FLW 911 "[expr { $ports - $placed }] top ports have no edge."
}
