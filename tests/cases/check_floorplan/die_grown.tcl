# ============================================================================
# die_grown.tcl
# Placed design on a die one row taller
# ============================================================================

# Expected: FAIL die 

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]
