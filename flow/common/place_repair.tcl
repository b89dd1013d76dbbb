# SETUP REPAIR
# The stock placement repairs only slew and load, and leaves long wires
# between the strips as they are until the clock tree. Setup is repaired
# here so that placed timing means something; hold waits for the tree.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 950 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement

# FENCES
# The placement fences have done their work once the cells are placed.
# Left in, they keep the clock tree's buffers out: at the top each gated
# branch of the scoreboard then ran out of its fence and back, up to
# 0.5 ns late, and clk_core spread over 1.7 ns at the slow corner.
# The clock root's cells keep their place, since later steps moved them
# once their region was gone (to the east edge in one run, 1.7 mm from the
# clk_phy pin).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [$group getName] eq "clock_root" } {
    foreach inst [$group getInsts] {
      $inst setPlacementStatus FIRM
    }
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
