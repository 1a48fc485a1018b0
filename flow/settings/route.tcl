# ============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity held back per layer. Metal2 and Metal3 carry the pin access of
# the cells and are kept light, which shortens detailed routing most.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_diode_cell sg13g2_antennanp
set antenna_margin     10

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
