# ============================================================================
# mcdi.tcl
# Floorplan targets of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen at RTL freeze (Holbrook-MCDI Specification, section 7.1)
set target_die_width      2344.32
set target_die_height     1674.54
set target_utilization    0.53
set utilization_tolerance 0.005

# Long side over short side
set target_long_side      west_east
set target_aspect         1.4
set aspect_tolerance      0.01

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Column, pair, SRAM and orientation, each column from north to south
set target_srams {
  west north spec_ram0   R0
  west north spec_ram1   MX
  west south line_cur_y  R0
  west south line_cur_c  MX
  east north line_prev_y R0
  east north line_prev_c MX
  east south line_next_y R0
  east south line_next_c MX
}

# The band between these pairs of every column is free of SRAMs over the
# whole width and holds the west and east pins
set target_centre_name  "centre band"
set target_centre_pairs {north south}

# Routing layers blocked between the die edge and the SRAMs against it
set target_edge_layers {}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set target_pin_sides {
  north {tile_* line_* ring_* clk rst_n scan_* test_mode}
  south {out_*}
  west  {xbus_in_*}
  east  {xbus_out_*}
}

# Edges whose pins stand clear of the SRAM columns
set target_pin_clear {south}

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
