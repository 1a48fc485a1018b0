# ============================================================================
# xbus_stage_far.tcl
# Placed design with a first through-bus stage moved 400 um east
# ============================================================================

# Expected: FAIL through-bus first

set shift [expr {400 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match [lindex $xbus_first_stage 0] [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_twins]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    break
  }
}
