# ============================================================================
# edge_obstruction_added.tcl
# Floorplan with Metal3 blocked between the die edge and spec_ram0
# ============================================================================

# Expected: FAIL edge obstructions

proc spoil_floorplan {block} {
  set box [[find_sram $block spec_ram0] getBBox]
  set layer [[[$block getDb] getTech] findLayer Metal3]
  odb::dbObstruction_create $block $layer 0 [$box yMin] [$box xMin] [$box yMax]
}
