# Gearbox, clock, reset, commands and scan enter from the south, the FIFO
# head and the log leave to the north.
set south [get_ports {gb_* clk_core rst_n cmd_* flush pop scan_*}]
set north [get_ports {out_* log_* load_done}]

set south_names [lmap port $south { get_full_name $port }]
set north_names [lmap port $north { get_full_name $port }]
set unplaced [llength [all_inputs]]
incr unplaced [llength [all_outputs]]
incr unplaced -[llength $south_names]
incr unplaced -[llength $north_names]
if { $unplaced != 0 } {
  utl::error FLW 910 "$unplaced slice ports have no edge."
}

set_io_pin_constraint -pin_names $south_names -region bottom:*
set_io_pin_constraint -pin_names $north_names -region top:*
