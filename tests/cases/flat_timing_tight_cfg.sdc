source [file join [file dirname [info script]] .. .. constraints lrc_top_func.sdc]

# Far above the 0.55 ns of the specification, so that clk_cfg setup fails
set_clock_uncertainty -setup 8.0 [get_clocks clk_cfg]
