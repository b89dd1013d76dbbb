# WIRE ESTIMATES
# The router estimates wires from the extraction rules rather than the
# platform's per-layer values. At the top's gearbox the placed estimate
# then read the clock within 0.2 ns of the routed extraction (3.39 against
# 3.58 ns at a launch register, slow corner).
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
