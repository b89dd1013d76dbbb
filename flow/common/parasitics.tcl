source $::env(PLATFORM_DIR)/setRC.tcl

# Wire estimates of the layout program's own, where tools/tools.mk names them
if { [info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne "" } {
  source $::env(ESTIMATE_HOOK)
}
