# REPAIR ON EXTRACTED WIRES
# The cut resistances that the platform's wire settings overwrite are put
# back before the router extracts. The tree builder leaves skew on purpose,
# which spread the top's clk_core registers over 1.0 ns at the slow corner:
# the routed trees are evened out to the limit first.
source $::env(FLOW_ROOT)/flow/common/extract.tcl
restore_cut_resistances
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if { [info exists ::env(WIRE_RULES)] && $::env(WIRE_RULES) ne "" } {
  set rules $::env(WIRE_RULES)
}
# Cells named in ROUTED_CLOCK_SKIP clock registers that stand ahead of the
# trees by design (the top's clock root). Their arcs are left out of the
# timing while the trees are evened out, or the repair counts those
# registers into the skew of their clock and gives up.
set skipped {}
if { [info exists ::env(ROUTED_CLOCK_SKIP)] && $::env(ROUTED_CLOCK_SKIP) ne "" } {
  set skipped [get_cells -quiet $::env(ROUTED_CLOCK_SKIP)]
  if { [llength $skipped] == 0 } {
    utl::error FLW 995 "ROUTED_CLOCK_SKIP names no cell: $::env(ROUTED_CLOCK_SKIP)"
  }
  set_disable_timing $skipped
}
repair_clock_tree -max_skew $::env(ROUTED_CLOCK_SKEW) -extract_args [list -ext_model_file $rules]
if { [llength $skipped] > 0 } {
  unset_disable_timing $skipped
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]
