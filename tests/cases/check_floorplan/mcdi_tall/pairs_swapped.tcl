# ============================================================================
# pairs_swapped.tcl
# Placed design with the second and third pairs exchanged
# ============================================================================

# Expected: FAIL stack west

foreach {first second} {line_prev_y line_next_y line_prev_c line_next_c} {
  set first_inst  [placed_sram $first]
  set second_inst [placed_sram $second]
  set first_place  [$first_inst getLocation]
  set second_place [$second_inst getLocation]
  foreach inst [list $first_inst $second_inst] place [list $second_place $first_place] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
  }
}
