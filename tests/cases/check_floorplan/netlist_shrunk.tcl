# ============================================================================
# netlist_shrunk.tcl
# Floorplan whose netlist lost every tenth standard cell
# ============================================================================

# Expected: FAIL floorplan utilization

proc spoil_floorplan {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[incr count] % 10 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
