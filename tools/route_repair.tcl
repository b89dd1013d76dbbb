# REPAIR ON EXTRACTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $rules]
