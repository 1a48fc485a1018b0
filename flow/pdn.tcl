# ============================================================================
# pdn.tcl
# Supply grid of the block and its SRAMs
# ============================================================================

# Sourced by the floorplan, with its settings read

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Rails as wide as the cells' own supply pins
proc rail_width {} {
  set master [[ord::get_db] findMaster sg13g2_inv_1]
  set width 0.0
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getDX] >= [$master getWidth]} {
        set width [microns [$box getDY]]
      }
    }
  }
  if {$width == 0.0} {
    error "grid: no rail found on the supply pin of sg13g2_inv_1"
  }
  return $width
}

# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty
# for the chip's own rails, which feed the straps where they cross.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width [rail_width] -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $grid_strap_width \
  -pitch $grid_strap_pitch -offset [expr {$grid_strap_pitch / 2.0}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM's supply pins run north to south on Metal4. Metal5 straps cross
# them inside the outline and meet the TopMetal1 straps above. The rows
# already end a keep-out short of the SRAM, so the grid takes no halo of its
# own, which would leave the last rail beside the SRAM without vias.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -halo 0

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2.0}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
