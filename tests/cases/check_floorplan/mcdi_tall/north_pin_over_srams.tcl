# ============================================================================
# north_pin_over_srams.tcl
# Placed design with test_mode over the SRAM column
# ============================================================================

# Expected: FAIL pin spans

set bpin [lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set x0 [expr {400 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] $y1
