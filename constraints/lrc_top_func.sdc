source /opt/signoff/sdc.tcl

# CLOCKS
# The 240 MHz grade gives its clk_phy period in LRC_PHY_PERIOD (4.1666), and every other clock and
# period-derived bound below follows it.
set phy_period 4.6296
if {[info exists ::env(LRC_PHY_PERIOD)]} {
  set phy_period $::env(LRC_PHY_PERIOD)
}
create_clock -name clk_phy -period $phy_period -waveform [list 0 [expr {$phy_period / 2}]] [get_ports clk_phy]

# The dividers are clock gates on clk_phy, so clk_core and clk_cfg rise on clk_phy rising edges and stay high
# for one clk_phy high phase. The gates have no arc from their enable to the output, so the divided clocks'
# latency follows the clock path alone. clk_core leaves two gates with one enable, one for the top's
# registers and one for the slices.
set core_gate u_clock_root.u_core_gate.u_gate
set slice_gate u_clock_root.u_slice_gate.u_gate
set cfg_gate u_clock_root.u_cfg_gate.u_gate
create_generated_clock -name clk_core -source [get_ports clk_phy] -master_clock clk_phy \
  -edges {1 2 5} [get_pins [list $core_gate/GCLK $slice_gate/GCLK]]
create_generated_clock -name clk_cfg -source [get_ports clk_phy] -master_clock clk_phy \
  -edges {1 2 9} [get_pins $cfg_gate/GCLK]

# FORWARDED CLOCKS
create_generated_clock -name clk_core_out -source [get_pins $core_gate/GCLK] -master_clock clk_core \
  -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_cfg_out -source [get_pins $cfg_gate/GCLK] -master_clock clk_cfg \
  -divide_by 1 [get_ports clk_cfg_out]

# UNCERTAINTY
set_clock_uncertainty -setup 0.14 [get_clocks clk_phy]
set_clock_uncertainty -setup 0.28 [get_clocks clk_core]
set_clock_uncertainty -setup 0.55 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_phy clk_core clk_cfg}]

# MODE
# Functional operation: the root mux passes clk_phy, and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in functional operation. The scan data pins of the flops keep their checks, so the
# chains are still timed for hold here.
set_case_analysis 0 [get_ports scan_en]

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

# PHY READ DATA
set phy_clock [at_mean_arrival clk_phy]
set_input_delay {*}$phy_clock -max 1.9 [get_ports phy_*]
set_input_delay {*}$phy_clock -min 0.0 [get_ports phy_*]

# SCHEDULER
set sched_inputs [get_ports sched_* -filter "direction == input"]
set sched_outputs [get_ports sched_* -filter "direction == output"]
set_input_delay {*}$phy_clock -max 2.3 $sched_inputs
set_input_delay {*}$phy_clock -min 0.0 $sched_inputs
set_output_delay {*}$phy_clock -max 2.3 $sched_outputs
set_output_delay {*}$phy_clock -min 0.0 $sched_outputs

# AXI4 READ DATA
set core_clock [at_mean_arrival clk_core]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 4.6 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 4.6 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# AXI4-LITE
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_clock -max 6.5 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 6.5 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# RESETS
# Each reset pin is sampled only by two-flop synchronizers on its own clock. The pin is asynchronous to
# them, so its path to a first stage is bounded and has no hold check. rst_phy_n reaches the divider's
# synchronizer at the clock root and the block reset's synchronizer in the tree, whose clock arrives over
# 2 ns later. Its paths are bounded to 2 ns, so that the root never samples the pin on an earlier edge than
# the block reset does (the specification, section Resets).
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_phy_n]
set_max_delay [expr {2 * $phy_period}] -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay [expr {4 * $phy_period}] -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_*]

# TEST
# Scan data ports carry data only in shift, where the shift constraints time them on scan_clk.
# Nothing drives or samples them in functional operation, so their paths are cut here.
set test_budget 10.0
set_input_delay {*}$phy_clock -max $test_budget [get_ports scan_in*]
set_input_delay {*}$phy_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$phy_clock -max $test_budget [get_ports scan_out*]
set_output_delay {*}$phy_clock -min 0.0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
