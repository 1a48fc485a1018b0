# ============================================================================
# stage_end.tcl
# laypnr checks that end each flow stage
# ============================================================================

# Sourced at the end of a stage under laypnr --no-guess, which then ends the
# run by the checks named here; any name that an SDC misses stops it sooner.
# Its power_grid check needs cells on their rows, so the stages between
# global placement and legalizing leave it to the flow's own supply check.
# From the clock tree on, both corners share one session, and STA-1556 (a
# check that names no corner takes the first) is let pass: the checks here
# then time the slow corner, and the flow's reports cover the fast one.
switch $::stage {
  floorplan    { check_run power_grid }
  global_place { check_run clocked }
  scan         { check_run {clocked timed} }
  spares       { check_run {clocked timed} }
  check_mode   { check_run {clocked timed} }
  place        { check_run {placement power_grid clocked timed} }
  gate_place   { check_run {placement power_grid clocked timed} }
  report       { check_run {clocked timed} }
  cts          { check_run -allow STA-1556 {placement power_grid clocked timed} }
  clock_report { check_run -allow STA-1556 {clocked timed} }
  global_route { check_run -allow STA-1556 {placement power_grid clocked timed} }
  detail_route { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  final        { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  final_report { check_run -allow STA-1556 {clocked timed} }
  clock_slew   { check_run {clocked timed} }
  extract      { check_run -allow STA-1556 {clocked timed} }
  eco          { check_run -allow STA-1556 {placement power_grid routed route_violations antennas clocked timed} }
  eco_report   { check_run -allow STA-1556 {clocked timed} }
  path_groups  { check_run -allow STA-1556 clocked }
  default      { error "stage_end: no checks for stage $::stage" }
}
