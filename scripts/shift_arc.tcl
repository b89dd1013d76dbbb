lassign $argv source target pin timing_type delta

set handle [open $source]
set text [read $handle]
close $handle

# The pin's group runs to the next pin; the timing group from its type to the next group
set pin_start [string first "pin(\"$pin\")" $text]
if { $pin_start < 0 } {
  puts stderr "no pin $pin in $source"
  exit 1
}
set pin_end [string first "\n    pin(" $text [expr { $pin_start + 1 }]]
if { $pin_end < 0 } {
  set pin_end [string length $text]
}
set start [string first "timing_type : $timing_type;" $text $pin_start]
if { $start < 0 || $start > $pin_end } {
  puts stderr "pin $pin has no $timing_type group in $source"
  exit 1
}
set end [string first "timing()" $text $start]
if { $end < 0 || $end > $pin_end } {
  set end $pin_end
}

set group [string range $text $start [expr { $end - 1 }]]
set shifted ""
set moved 0
set position 0
foreach match [regexp -all -indices -inline {values\([^)]*\)} $group] {
  lassign $match first last
  append shifted [string range $group $position [expr { $first - 1 }]]
  set table [string range $group $first $last]
  set values {}
  set rest $table
  while { [regexp -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $rest number] } {
    lassign $number from to
    append values [string range $rest 0 [expr { $from - 1 }]]
    append values [format %.5f [expr { [string range $rest $from $to] + $delta }]]
    set rest [string range $rest [expr { $to + 1 }] end]
    incr moved
  }
  append shifted $values $rest
  set position [expr { $last + 1 }]
}
append shifted [string range $group $position end]
if { !$moved } {
  puts stderr "no values in the $timing_type group of $pin"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [string replace $text $start [expr { $end - 1 }] $shifted]
close $handle
puts "$moved values of $pin $timing_type moved by $delta ns in $target"
