# ============================================================================
# mcdi_tall.tcl
# Derivative layout, long side north to south
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The block's area at 1:1.4 on the site and row grid (Holbrook-MCDI
# Specification, section 18.2)
set die_width  1674.24
set die_height 2343.60

# ----------------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------------

# One column of four facing pairs against the west edge, from north to
# south, with the logic in a column of its own to the east
set sram_pairs {
  west first  spec_ram0   spec_ram1
  west second line_prev_y line_prev_c
  west third  line_next_y line_next_c
  west fourth line_cur_y  line_cur_c
}

# Gap above each SRAM row from north to south, then the south end, in whole
# rows. Each SRAM takes 51 rows, so 210 of the core's 618 are left. Gaps
# that border no pin edge (the column's ends and the backs of the pairs)
# take two rows, the south end the four left over, and the four channels and
# the centre gap 40 rows each.
set sram_gaps {
  {2 0}
  {40 0}
  {2 0}
  {40 0}
  {40 0}
  {40 0}
  {2 0}
  {40 0}
  {4 0}
}

# The centre gap, between the second and third pairs
set side_pin_row 4

# The strip between the core's west edge and the SRAMs holds eight tracks a
# layer, so wires between channels would crowd into it. No vertical wire
# runs there beside an SRAM, and such wires take the logic column.
set edge_blocked_layers {Metal2 Metal4}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clocks stand at the middle of the north edge, at the west end of the
# logic column, and every other north pin east of them, the stream pins
# first. Over the middle of the logic column they gave a later tree
# (section 18.7).
set pins_north_west {}
set pins_clocks     {clk ring_clk}
set pins_north_east {rst_n ring_rst_n tile_* line_prev_* line_cur_* line_next_* ring_in_* ring_out_*
                     scan_en test_mode scan_in* scan_out*}
set pins_south      {out_*}
set pins_west       {xbus_in_*}
set pins_east       {xbus_out_*}
set pins_span        middle
set pins_clock_place edge

# The first stages of both reset synchronizers are held under the reset
# pins, which stand side by side. Placed by its loads, 870 um down the die,
# the core's left the reset pin's bound +0.471 ns at sign-off, against +0.873
# ns in the block.
set pin_regions {
  reset_capture rst_n {u_core_reset.capture* u_ring_reset.capture*} 40.0 7.56
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# As the block's: each feed serves the same area (section 18.6)
set grid_strap_width 4.0
set grid_strap_pitch 75.6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The block's longest SRAM branch, 2,157 um, is the reach of one buffer
set sram_branch_reach 2200.0

# The root of the register tree is held at the clock pin on the largest
# buffer. The builder left it about 660 um down the die on sg13g2_buf_4, so
# the port's driver took that wire and the root cell its five loads.
set tree_root_cell sg13g2_buf_16

# Skew bound on the whole tree, so that the builder spends none on data
# paths. At 0.15 ns the builder's reserve for routing took up the whole
# bound (CTS-0911) and it padded the early branches: on the same placement
# the mean arrival read 2.668 ns at the slow corner on placement estimates,
# against 2.305 ns at 0.20 ns, for a tree of about the same skew.
set tree_max_skew 0.20

# The gates that synthesis inferred are held on their registers while the
# tree is built. Left free, the builder moved them up to 525 um, and seven
# ended over 150 um from their registers; held, three unit gates are, and
# the mean arrival reads 2.294 ns on placement estimates against 2.305 ns.
set tree_held_gates {clockgate$_*}
