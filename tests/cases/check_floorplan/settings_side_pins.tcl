# ============================================================================
# settings_side_pins.tcl
# Flow settings with the side pins one pair north
# ============================================================================

# Expected: FAIL settings side pins

set side_pin_row [expr {$side_pin_row - 2}]
