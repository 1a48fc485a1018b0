# ============================================================================
# settings_xbus_reach.tcl
# Flow settings with the through-bus stages held twice as far
# ============================================================================

# Expected: FAIL settings through-bus

set xbus_reach [expr {2 * $xbus_reach}]
