# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Signals route no higher than Metal5, so TopMetal1 carries a dense strap
# pair every 25 um. Those straps are the slice's supply pins, and over the
# turned SRAMs they cross the Metal4 supply pins. The rails reach them by
# via stacks. Metal5 runs along the rails, so its straps are 1 um wide and
# lie midway between two rails: wider ones blocked the stacks of the rails
# beside them (PDN-0178).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 52.92 -offset 1.39
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2}
if { $::env(SLICE_MACRO_STYLE) eq "columns" } {
  # Turned SRAMs have their Metal4 supply pins east to west: reached from
  # the TopMetal1 straps by via stacks.
  add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
} else {
  add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 11.24 -offset 2.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}
