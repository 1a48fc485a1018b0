# ============================================================================
# edge_unblocked.tcl
# Floorplan without its Metal4 obstructions at the west edge
# ============================================================================

# Expected: FAIL edge obstructions

proc spoil_floorplan {block} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal4"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
