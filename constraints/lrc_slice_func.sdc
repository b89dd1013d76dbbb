source /opt/signoff/sdc.tcl

# CLOCKS
# The top's clock gate feeds clk_core, high for one clk_phy high phase.
# The 240 MHz grade gives its clk_phy period in LRC_PHY_PERIOD (4.1666), and every other clock and
# period-derived bound below follows it.
set phy_period 4.6296
if {[info exists ::env(LRC_PHY_PERIOD)]} {
  set phy_period $::env(LRC_PHY_PERIOD)
}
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

# VIRTUAL CLOCK LATENCY
# The top balances its clk_phy launch registers and its clk_cfg log registers against this slice's
# clk_core registers, so the virtual clocks arrive when clk_core does on average here: their source
# latency is the mean clk_core arrival, and the port budgets count from it. With one corner loaded (the
# sign-off, the timing views and the final reports) that corner's mean serves every check.
# With the flow's two corners loaded, the launch clock clk_phy takes the slow corner's mean late (setup)
# and the fast one's early (hold). Hold at the slow corner then sees the launch 0.5 to 0.7 ns early, and
# the flow adds delay there that sign-off does not need. The capture clock clk_cfg takes the fast mean
# alone: a capture clock is early in setup and late in hold, and the timer keeps early at or below late,
# so the slow mean could only be had for setup by putting it into hold at the fast corner too. Setup of
# the log outputs at the slow corner is then 0.5 to 0.7 ns pessimistic.
if {[catch {mean_clock_arrival clk_core} slice_slow]} {
  set slice_slow [mean_clock_arrival clk_core slow]
  set slice_fast [mean_clock_arrival clk_core fast]
} else {
  set slice_fast $slice_slow
}
set_clock_latency -source -late $slice_slow [get_clocks clk_phy]
set_clock_latency -source -early $slice_fast [get_clocks clk_phy]
set_clock_latency -source $slice_fast [get_clocks clk_cfg]

# GEARBOX
# A beat launched on clk_phy at the top is captured on the next clk_core edge, one clk_phy cycle later.
# The top's launch takes 2.3 ns of it, counted from the mean clock arrival at this block's registers.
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
