# ============================================================================
# floorplan.tcl
# Floorplan and supply grid settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core fixed at RTL freeze, from 53% utilization on the frozen
# netlist at 1.4:1 (Holbrook-MCDI Specification, section 11.2). The core
# keeps one row of clearance to the pins on every side.
set die_width   2344.32
set die_height  1674.54
set core_margin_x  3.84
set core_margin_y  3.78

# Utilization that the frozen outline was sized for, reported at the floorplan
set core_utilization 0.53

set core_site CoreSite

# Routing tracks on Metal1 to Metal5. These pitches fit the cell grid, which
# the platform's own pitches miss.
set track_pitch_x 0.48
set track_pitch_y 0.42

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Column, pair, upper SRAM (R0, pins down), lower SRAM (MX, pins up). The
# pins of both SRAMs of a pair face the channel between them.
set sram_pairs {
  west north spec_ram0   spec_ram1
  west south line_cur_y  line_cur_c
  east north line_prev_y line_prev_c
  east south line_next_y line_next_c
}

# Horizontal signal layers free over a channel (Metal1 holds the cells)
set channel_layers {Metal3 Metal5}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Interfaces in bit order, west to east or south to north. The clocks sit at
# the middle of the north edge.
set pins_north_west {tile_* line_prev_* line_cur_* line_next_*}
set pins_clocks     {clk ring_clk}
set pins_north_east {rst_n ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*}
set pins_south      {out_*}
set pins_west       {xbus_in_*}
set pins_east       {xbus_out_*}

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# ----------------------------------------------------------------------------
# Through-bus stages
# ----------------------------------------------------------------------------

# Each stage register is held within this distance of its pins, so the two
# pin segments stay short and the stage-to-stage wire takes the period.
set xbus_reach 150.0
set xbus_first_stage  {u_xbus_stages.stage_one_*}
set xbus_second_stage {u_xbus_stages.stage_two_*}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# Block supply pins on TopMetal1, running north to south
set grid_strap_width 4.0
set grid_strap_pitch 75.6

# Metal5 straps across each SRAM's Metal4 supply pins
set sram_strap_width 2.0
set sram_strap_pitch 20.0
