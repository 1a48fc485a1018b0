# ============================================================================
# mcdi_tall.tcl
# Floorplan targets of the derivative layout
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The block's area turned to 1:1.4 on the site and row grid
# (Holbrook-MCDI Specification, section 18.2)
set target_die_width      1674.24
set target_die_height     2343.60
set target_utilization    0.53
set utilization_tolerance 0.005

# Long side over short side
set target_long_side      north_south
set target_aspect         1.4
set aspect_tolerance      0.01

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Column, pair, SRAM and orientation, from north to south
# (Holbrook-MCDI Specification, section 18.3)
set target_srams {
  west first  spec_ram0   R0
  west first  spec_ram1   MX
  west second line_prev_y R0
  west second line_prev_c MX
  west third  line_next_y R0
  west third  line_next_c MX
  west fourth line_cur_y  R0
  west fourth line_cur_c  MX
}

# The gap between these pairs is free of SRAMs over the whole width of the
# column and holds the west and east pins
set target_centre_name  "centre gap"
set target_centre_pairs {second third}

# No vertical wire runs between the die's west edge and an SRAM
set target_edge_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# Names and edges of the block (Holbrook-MCDI Specification, section 18.5)
set target_pin_sides {
  north {tile_* line_* ring_* clk rst_n scan_* test_mode}
  south {out_*}
  west  {xbus_in_*}
  east  {xbus_out_*}
}

# Edges whose pins stand clear of the SRAM column
set target_pin_clear {north south}

# At the middle of the north edge, the second beside the first
set target_clock_pins {clk ring_clk}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer  TopMetal1
set chip_layer    TopMetal2

# ----------------------------------------------------------------------------
# Through-bus and scan
# ----------------------------------------------------------------------------

# Farthest stage register from its pins, um
set target_xbus_reach 150.0

# Chain and clock
set target_chains {
  0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk
}
