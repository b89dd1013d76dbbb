source /opt/signoff/sdc.tcl

# CLOCKS
# The top's clock gate feeds clk_core, high for one clk_phy high phase.
set phy_period 4.6296
set core_period [expr {2 * $phy_period}]
set phy_high [expr {$phy_period / 2}]
create_clock -name clk_core -period $core_period -waveform [list 0 $phy_high] [get_ports clk_core]

# The gearbox at the top launches on clk_phy and the register block there reads on clk_cfg.
# Neither reaches the slice, so both are virtual here.
create_clock -name clk_phy -period $phy_period -waveform [list 0 $phy_high]
create_clock -name clk_cfg -period [expr {4 * $phy_period}] -waveform [list 0 $phy_high]

# UNCERTAINTY
set_clock_uncertainty -setup 0.14 [get_clocks clk_phy]
set_clock_uncertainty -setup 0.28 [get_clocks clk_core]
set_clock_uncertainty -setup 0.55 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_phy clk_core clk_cfg}]

# MODE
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

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# GEARBOX
# A beat launched on clk_phy at the top is captured on the next clk_core edge, one clk_phy cycle later.
# The top's launch takes 2.3 ns of it, counted from the clock edge at this block's clock pin. A virtual
# clock has no registers here, so the delay counts from its ideal edge.
set gearbox_launch 2.3
set_input_delay -clock clk_phy -max $gearbox_launch [get_ports gb_*]
set_input_delay -clock clk_phy -min 0.0 [get_ports gb_*]

# COMMANDS AND RESET
# Half of the clk_core period is left to the top for its registers and the wires around the slice row.
set core_budget [expr {$core_period / 2}]
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {cmd_* flush pop rst_n}]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# RESULTS
set_output_delay {*}$core_clock -max $core_budget [get_ports {out_* load_done}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {out_* load_done}]

# ERROR LOG
set_output_delay -clock clk_cfg -max $core_budget [get_ports log_*]
set_output_delay -clock clk_cfg -min 0.0 [get_ports log_*]

# TEST
# Scan data ports carry data only in shift, where the shift constraints time them on scan_clk.
# Nothing drives or samples them in functional operation, so their paths are cut here.
set test_budget 10.0
set_input_delay {*}$core_clock -max $test_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
