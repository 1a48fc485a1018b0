# ============================================================================
# sram_flipped.tcl
# Placed design with spec_ram1 turned pins down
# ============================================================================

# Expected: FAIL orientation spec_ram1

set inst [placed_sram spec_ram1]
$inst setPlacementStatus PLACED
$inst setOrient R0
