read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
if { $::env(LEVEL) eq "lrc_top" } {
  read_lef $::env(FLOW_BUILD)/lrc_slice/views/lrc_slice.lef
}
read_def $::env(DEF)

# Outlines alone keep the picture small enough to commit
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 340 }]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PNG)
