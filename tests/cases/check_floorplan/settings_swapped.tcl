# ============================================================================
# settings_swapped.tcl
# Flow settings with the west north pair swapped
# ============================================================================

# Expected: FAIL settings SRAMs

set sram_pairs [string map {"spec_ram0   spec_ram1" "spec_ram1   spec_ram0"} $sram_pairs]
