# SETUP REPAIR
# The stock placement repairs only slew and load, and leaves long wires
# between the strips as they are until the clock tree. Setup is repaired
# here so that placed timing means something; hold waits for the tree.
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 950 "Placement violations after setup repair: [check_placement -verbose]."
estimate_parasitics -placement
