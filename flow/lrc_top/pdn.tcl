# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the strips reach vertical TopMetal1 straps by via stacks; the
# horizontal TopMetal2 straps carry the supply across the block and are
# its pins. TopMetal2 straps of 4 um stay under the 5 um width at which
# the kit's wide-line spacing applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# The slice's supply pins are its TopMetal1 straps, joined where the
# TopMetal2 straps cross them.
define_pdn_grid -name slices -macro -cells lrc_slice -voltage_domains CORE -halo {1 1}
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# DESCRIPTOR SRAM
# Its Metal4 supply pins run north to south, crossed by Metal5 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 11.24 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
