source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_STAGE).odb

# The constraints are read afresh with LRC_VIEWS set, which leaves out the
# driving cells: a model counts the driver into every arc. Behind the tree
# the clock is propagated, so the models carry the slice's own insertion.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_ROOT)/flow/common/extract.tcl
time_on_extracted_wires views_$::env(CORNERS)
set ::env(LRC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output.
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEWS_DIR)
write_timing_model $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # OPEN LAYERS
  # A layer that holds only supply straps is obstructed whole by the
  # bloat, so the level above could not cross the block on it. The straps
  # are pins, which keep the level above's wires away by themselves: the
  # slice's TopMetal1 and the top's TopMetal2.
  set open_layers [expr { [info exists ::env(VIEWS_OPEN_LAYERS)] ? $::env(VIEWS_OPEN_LAYERS) : {} }]
  if { [llength $open_layers] > 0 } {
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set found {}
    set section ""
    set skipping 0
    foreach line $lines {
      if { [regexp {^\s*OBS\s*$} $line] } { set section obs }
      if { $section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
        set skipping [expr { $layer in $open_layers }]
        if { $skipping } { lappend found $layer }
      }
      if { $section eq "obs" && [regexp {^\s*END\s*$} $line] } {
        set section ""
        set skipping 0
      }
      if { !$skipping } { lappend kept $line }
    }
    foreach layer $open_layers {
      if { $layer ni $found } {
        utl::error FLW 992 "The abstract $lef has no $layer obstruction to leave open."
      }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    utl::info FLW 991 "Obstructions on $open_layers left out of $lef."
  }

  # The SPEF that goes with the views is the one they were timed on
  write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
}
