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
#
# Sign-off reads the slow corner's wires with 12% more capacitance than the
# rules give and the fast corner's with 12% less, by the unit of its SPEF.
# Where WIRE_CORNER_SCALE gives these factors by corner (the 240 MHz grade),
# each corner of the session reads a copy scaled the same way.
proc time_on_extracted_wires { name { keep "" } } {
  restore_cut_resistances
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  if { [info exists ::env(WIRE_CORNER_SCALE)] && $::env(WIRE_CORNER_SCALE) ne "" } {
    read_corner_spefs $spef $::env(WIRE_CORNER_SCALE)
  } else {
    read_spef $spef
  }
  if { $keep ne "" } {
    file rename -force $spef $keep
  } else {
    file delete $spef
  }
}

proc read_corner_spefs { spef scales } {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $::env(CORNERS) {
    if { ![dict exists $scales $corner] } {
      utl::error FLW 996 "WIRE_CORNER_SCALE gives no factor for corner $corner"
    }
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF"]
    if { $scaled eq $text && [dict get $scales $corner] != 1 } {
      utl::error FLW 997 "$spef has no *C_UNIT 1 PF line to scale"
    }
    set copy [file rootname $spef]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $copy
    file delete $copy
  }
}
