# ============================================================================
# keepout_removed.tcl
# Placed design without the keep-out between spec_ram0 and the core
# ============================================================================

# Expected: FAIL keep-out spec_ram0

set inst [placed_sram spec_ram0]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq $inst && [[$blockage getBBox] xMin] == [[$inst getBBox] xMax]} {
    odb::dbBlockage_destroy $blockage
  }
}
