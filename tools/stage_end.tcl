# ============================================================================
# stage_end.tcl
# laypnr checks that end each flow stage
# ============================================================================

# Sourced at the end of a stage under laypnr --no-guess, which then ends the
# run by the checks named here; any name that an SDC misses stops it sooner.
# Its power_grid check needs cells on their rows, so the stages between
# global placement and legalizing leave it to the flow's own supply check.
switch $::stage {
  floorplan    { check_run power_grid }
  global_place { check_run clocked }
  scan         { check_run {clocked timed} }
  check_mode   { check_run {clocked timed} }
  place        { check_run {placement power_grid clocked timed} }
  report       { check_run {clocked timed} }
  default      { error "stage_end: no checks for stage $::stage" }
}
