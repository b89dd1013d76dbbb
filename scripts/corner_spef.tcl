# WIRES AT THE CORNER
# The flow writes its SPEF at the nominal capacitance of the extraction rules. Where WIRE_CORNER_SCALE
# gives a factor by corner (the 240 MHz grade: slow 1.12, fast 0.88), the SPEF is read through a copy
# whose capacitance unit carries the corner's factor, as sign-off and flow/common/extract.tcl read it.
# Without the setting the SPEF is read as it is.
proc wire_scale { corner } {
  if { ![info exists ::env(WIRE_CORNER_SCALE)] || $::env(WIRE_CORNER_SCALE) eq "" } {
    return ""
  }
  set scales $::env(WIRE_CORNER_SCALE)
  if { [catch { dict exists $scales $corner } known] || !$known } {
    error "WIRE_CORNER_SCALE ($scales) gives no factor for corner $corner"
  }
  dict get $scales $corner
}

# The file to read at the corner: the SPEF itself, or its scaled copy in the folder, which the caller
# deletes once read
proc corner_spef { spef corner folder } {
  set scale [wire_scale $corner]
  if { $scale eq "" } {
    return $spef
  }
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] } {
    error "$spef has no *C_UNIT 1 PF line to scale"
  }
  set copy [file join $folder [file rootname [file tail $spef]]_${corner}_[pid].spef]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}
