# ============================================================================
# floorplan.tcl
# Floorplan and supply grid settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core keeps one row of clearance to the pins on every side. Each
# layout's die stands in its own settings.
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
# SRAM channels
# ----------------------------------------------------------------------------

# Horizontal signal layers free over a channel (Metal1 holds the cells)
set channel_layers {Metal3 Metal5}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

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

# Metal5 straps across each SRAM's Metal4 supply pins
set sram_strap_width 2.0
set sram_strap_pitch 20.0
