# ============================================================================
# settings_turned_outline.tcl
# Block settings with the derivative's outline
# ============================================================================

# Expected: FAIL settings aspect

set die_width  1674.24
set die_height 2343.60
