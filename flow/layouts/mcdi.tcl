# ============================================================================
# mcdi.tcl
# Layout of the block, long side west to east
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die fixed at RTL freeze, from 53% utilization on the frozen netlist at
# 1.4:1 (Holbrook-MCDI Specification, section 11.2)
set die_width  2344.32
set die_height 1674.54

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Column, pair, upper SRAM (R0, pins down), lower SRAM (MX, pins up). The
# pins of both SRAMs of a pair face the channel between them. The pairs of a
# column follow each other from north to south.
set sram_pairs {
  west north spec_ram0   spec_ram1
  west south line_cur_y  line_cur_c
  east north line_prev_y line_prev_c
  east south line_next_y line_next_c
}

# Gap above each SRAM row from north to south, then the south band, as
# whole rows and a weight of the height left. The north and south bands
# border one SRAM row and take one share, the two channels and the centre
# band border two and take two.
set sram_gaps {
  {0 1}
  {0 2}
  {0 2}
  {0 2}
  {0 1}
}

# The west and east pins and the through-bus regions lie in the gap above
# this SRAM row, counted from 0 at the north
set side_pin_row 2

# Layers kept free of wires between the core edge and the SRAMs
set edge_blocked_layers {}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Interfaces in bit order, west to east or south to north. North and south
# pins lie over the middle column, the clocks at its middle.
set pins_north_west {tile_* line_prev_* line_cur_* line_next_*}
set pins_clocks     {clk ring_clk}
set pins_north_east {rst_n ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*}
set pins_south      {out_*}
set pins_west       {xbus_in_*}
set pins_east       {xbus_out_*}
set pins_span        middle
set pins_clock_place span

# Registers held under a north pin: region name, pin, cell patterns, width
# and depth in um
set pin_regions {}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# Block supply pins on TopMetal1, running north to south
set grid_strap_width 4.0
set grid_strap_pitch 75.6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# An SRAM branch longer than this, um, gets a buffer halfway down. The
# longest branch of this layout is 2,157 um.
set sram_branch_reach 2200.0

# The root of the register tree is held at the clock pin on the largest
# buffer, so that the pin's driver takes no long wire.
set tree_root_cell sg13g2_buf_16

# Skew bound on the whole tree, so that the builder spends none on data
# paths. At 0.15 ns its reserve for routing took up the whole bound
# (CTS-0911) and it padded the early branches.
set tree_max_skew 0.20

# The gates that synthesis inferred are held on their registers while the
# tree is built. Left free, the builder moved five of them over 150 um from
# their registers and the tree took 13 levels.
set tree_held_gates {clockgate$_*}
