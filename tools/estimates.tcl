# WIRE ESTIMATES
# The router estimates wires from the extraction rules rather than the
# platform's per-layer values. At the top's gearbox the placed estimate
# then read the clock within 0.2 ns of the routed extraction (3.39 against
# 3.58 ns at a launch register, slow corner).
# The 240 MHz grade names in WIRE_RULES a copy of the rules with its
# capacitance scaled as sign-off reads the slow corner.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if { [info exists ::env(WIRE_RULES)] && $::env(WIRE_RULES) ne "" } {
  set rules $::env(WIRE_RULES)
}
set_extraction_rules_file -flow $rules
