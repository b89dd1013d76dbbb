source $::env(FLOW_ROOT)/flow/common/macro_utils.tcl

set halo $::env(SLICE_SRAM_HALO)
set core [$::block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set x1 [um [$core xMax]]
set y1 [um [$core yMax]]

set columns [lmap pattern $::env(SLICE_SRAM_COLUMNS) { find_macro $pattern }]
set checks [lmap pattern $::env(SLICE_SRAM_CHECKS) { find_macro $pattern }]
set long [um [[[lindex $columns 0] getMaster] getWidth]]
set short [um [[[lindex $columns 0] getMaster] getHeight]]
set check_long [um [[[lindex $checks 0] getMaster] getWidth]]

# South strip takes 40% of the height left over by the SRAMs, the north
# strip (output FIFO, log) the rest.
switch $::env(SLICE_MACRO_STYLE) {
  columns {
    # Beat-k pair west, beat-k+4 pair east, each facing its band; the
    # check-bit SRAMs under the middle columns, facing the bands too
    lassign $columns a_k b_k a_k4 b_k4
    lassign $checks check_a check_b
    # The two middle columns stand apart, and the check-bit SRAMs apart
    # from the columns above them: abutted, the SRAMs' n-wells lie closer
    # than the kit's rule NW.b1 allows (1.8 um between wells of different
    # nets). Each gap is narrower than the rows' cut on both sides, so that
    # no cell stands in it.
    set middle_gap $::env(SLICE_SRAM_GAP)
    set band [expr { ($x1 - $x0 - 4 * $short - 4 * $halo - $middle_gap) / 2 }]
    set spare [expr { $y1 - $y0 - $check_long - $long - $::env(SLICE_SRAM_GAP) }]
    set y_check [row_above [expr { $y0 + 0.4 * $spare }]]
    set y_column [row_above [expr { $y_check + $check_long + $::env(SLICE_SRAM_GAP) }]]

    place_macro_at $a_k $x0 $y_column east
    place_macro_at $b_k [expr { [east_of $a_k] + 2 * $halo + $band }] $y_column west
    place_macro_at $a_k4 [expr { [east_of $b_k] + $middle_gap }] $y_column east
    place_macro_at $b_k4 [site_left [expr { $x1 - $short }]] $y_column west
    place_macro_at $check_a [um [[$b_k getBBox] xMin]] $y_check west
    place_macro_at $check_b [um [[$a_k4 getBBox] xMin]] $y_check east
  }
  rows {
    # Fallback: unrotated mirrored pairs, each facing a horizontal band
    lassign $columns a_k b_k a_k4 b_k4
    lassign $checks check_a check_b
    set band 150.0
    set stack [expr { 5 * $short + 2 * ($band + 2 * $halo) + $halo }]
    set spare [expr { $y1 - $y0 - $stack }]
    set y [row_above [expr { $y0 + 0.4 * $spare + $halo }]]
    place_macro_at $check_a $x0 $y south
    place_macro_at $check_b [expr { [east_of $check_a] + 2 * $halo }] $y south
    set y [row_above [expr { $y + $short }]]
    place_macro_at $a_k $x0 $y north
    set y [row_above [expr { $y + $short + 2 * $halo + $band }]]
    place_macro_at $b_k $x0 $y south
    set y [row_above [expr { $y + $short }]]
    place_macro_at $a_k4 $x0 $y north
    set y [row_above [expr { $y + $short + 2 * $halo + $band }]]
    place_macro_at $b_k4 $x0 $y south
  }
  default {
    utl::error FLW 930 "Unknown SLICE_MACRO_STYLE $::env(SLICE_MACRO_STYLE)."
  }
}

# Pin-side keep-outs
foreach inst [concat $columns $checks] {
  pin_side_keepout $inst $halo
}
