# ============================================================================
# settings_outline.tcl
# Flow settings with the die derived anew, not the frozen one
# ============================================================================

# Expected: FAIL settings die

set die_width  2343.84
