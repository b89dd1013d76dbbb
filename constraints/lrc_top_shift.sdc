source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the root mux passes scan_clk and every clock gate at the root is held open, so every register and
# SRAM runs on scan_clk through the functional trees.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports scan_clk]

# FORWARDED CLOCKS
set core_gate u_clock_root.u_core_gate.u_gate
set cfg_gate u_clock_root.u_cfg_gate.u_gate
create_generated_clock -name clk_core_out -source [get_pins $core_gate/GCLK] -master_clock scan_clk \
  -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_cfg_out -source [get_pins $cfg_gate/GCLK] -master_clock scan_clk \
  -divide_by 1 [get_ports clk_cfg_out]

# UNCERTAINTY
set_clock_uncertainty -setup 0.55 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Scan shift: scan_mode selects scan_clk at the root, forces the divider gates open and holds the internal
# resets inactive, and scan_en turns every register into a chain stage.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
# Timing views are written with LRC_VIEWS set and no drivers, since a model would count the driver into
# every arc.
if {![info exists ::env(LRC_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# TRANSITION
# Sign-off reads the slow corner with about 12% more wire capacitance than
# the flow's extraction. Behind weak drivers on long nets, with transitions
# of 1.7 to 1.9 ns, that cost a sequencer path 0.6 ns (top_route_31), so
# every net of the top is held to 1 ns, inside the Liberty limit of 2.5 ns.
# The slices' scan outputs leave their own drivers at about 0.8 ns.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PORTS
# The tester drives and samples every other port on scan_clk too, with a quarter of its period each way.
set test_budget [expr {$scan_period / 4}]
set scan_clock [at_mean_arrival scan_clk]
set timed_inputs [get_ports -filter "direction == input" {scan_in* phy_* sched_* axi_* cfg_*}]
set_input_delay {*}$scan_clock -max $test_budget $timed_inputs
set_input_delay {*}$scan_clock -min 0.0 $timed_inputs
set timed_outputs [get_ports -filter "direction == output" {scan_out* sched_* axi_* cfg_*}]
set_output_delay {*}$scan_clock -max $test_budget $timed_outputs
set_output_delay {*}$scan_clock -min 0.0 $timed_outputs

# RESETS
# The reset pins stay asynchronous in shift. Their synchronizers run on scan_clk, so the path to the first
# stage is bounded by one scan_clk period and has no hold check.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports rst_*]
set_false_path -hold -from [get_ports rst_*]
