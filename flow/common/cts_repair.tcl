# TIMING AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here and repair follows them. The stock step repairs against the
# constraints as they stood before the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [file exists $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/cts.tcl] } {
  source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/cts.tcl
}
report_clock_skew -setup -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SCAN ENABLE TREE
# Held at 0 by case analysis, scan_en is left alone by repair, so its
# fanout is checked here: every driver on it stays within the kit's limit.
set widest 0
set worst_net ""
set todo [list [[ord::get_db_block] findNet $::env(SCAN_ENABLE)]]
while { [llength $todo] > 0 } {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    set master [[$iterm getInst] getMaster]
    if { [string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]] } {
      foreach out [[$iterm getInst] getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend todo [$out getNet] }
      }
    }
  }
  if { $loads > $widest } {
    set widest $loads
    set worst_net [$net getName]
  }
}
utl::info FLW 960 "Widest net of the scan enable tree: $worst_net with $widest loads."
if { $widest > 8 } {
  utl::error FLW 961 "The scan enable tree has a net with $widest loads, over the fanout limit of 8."
}
