# ============================================================================
# settings_swapped.tcl
# Flow settings with the transform pair turned over
# ============================================================================

# Expected: FAIL settings SRAMs

set sram_pairs [lmap {column pair upper lower} $sram_pairs {
  if {$upper eq "spec_ram0"} {
    list $column $pair $lower $upper
  } else {
    list $column $pair $upper $lower
  }
}]
set sram_pairs [concat {*}$sram_pairs]
