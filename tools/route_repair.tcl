# REPAIR ON EXTRACTED WIRES
# The cut resistances that the platform's wire settings overwrite are put
# back before the router extracts. The tree builder leaves skew on purpose,
# which spread the top's clk_core registers over 1.0 ns at the slow corner:
# the routed trees are evened out to the limit first.
source $::env(FLOW_ROOT)/flow/common/extract.tcl
restore_cut_resistances
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_clock_tree -max_skew $::env(ROUTED_CLOCK_SKEW) -extract_args [list -ext_model_file $rules]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]
