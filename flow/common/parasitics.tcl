source $::env(PLATFORM_DIR)/setRC.tcl

# Estimates from the platform's per-layer values put the slice's clock tree
# 0.7 ns later than extraction did, and hold repair then padded the gearbox
# inputs by that much. Estimates follow the extraction rules instead.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
