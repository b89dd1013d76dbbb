source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top passes scan_clk to the clk_core pin through its open clock gate.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports clk_core]

# UNCERTAINTY
set_clock_uncertainty -setup 0.55 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Scan shift: scan_en turns every register into a chain stage and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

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

# TEST PORTS
# The tester drives and samples every other port on scan_clk too, with a quarter of its period each way.
set test_budget [expr {$scan_period / 4}]
set scan_clock [at_mean_arrival scan_clk]
set timed_inputs [get_ports -filter "direction == input" {scan_in* gb_* cmd_* flush pop rst_n}]
set_input_delay {*}$scan_clock -max $test_budget $timed_inputs
set_input_delay {*}$scan_clock -min 0.0 $timed_inputs
set timed_outputs [get_ports {scan_out* out_* load_done log_*}]
set_output_delay {*}$scan_clock -max $test_budget $timed_outputs
set_output_delay {*}$scan_clock -min 0.0 $timed_outputs
