# ============================================================================
# settings_outline.tcl
# Flow settings with the die one site narrower
# ============================================================================

# Expected: FAIL settings die

set die_width [expr {$die_width - 0.48}]
