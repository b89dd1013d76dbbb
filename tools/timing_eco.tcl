# REPAIR ON EXTRACTED WIRES
# The router's own repair, with the rules that the level was routed with
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if { [info exists ::env(WIRE_RULES)] && $::env(WIRE_RULES) ne "" } {
  set rules $::env(WIRE_RULES)
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]
