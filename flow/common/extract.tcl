# EXTRACTED WIRES FOR THE TIMER
# The platform's wire settings (setRC.tcl) overwrite the cut resistances
# that extraction reads, with values a thousand times too small, so the
# technology LEF's are put back first. Extraction alone leaves the timer
# without wires: they reach it only through a SPEF, which is written and
# read back here.
proc restore_cut_resistances {} {
  set tech [ord::get_db_tech]
  set handle [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
      set layer ""
    } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set db_layer [$tech findLayer $layer]
      if { $db_layer ne "NULL" && [$db_layer getType] eq "CUT" } {
        $db_layer setResistance $ohms
      }
    }
  }
  close $handle
}

# With keep, the SPEF stays under that name.
proc time_on_extracted_wires { name { keep "" } } {
  restore_cut_resistances
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
  if { $keep ne "" } {
    file rename -force $spef $keep
  } else {
    file delete $spef
  }
}
