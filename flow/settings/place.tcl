# ============================================================================
# place.tcl
# Placement and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_density 0.60
set place_seed    1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that repair may not add: latches, the plain clock gate, the kit's
# bus holder and tri-state drivers
set repair_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# One tie cell serves at most this many pins
set tie_fanout 8

# SRAM pins that keep a tie cell of their own
set sram_tie_alone {A_BIST_CLK A_BIST_EN}

set port_buffer_cell sg13g2_buf_4

# Clears of the port registers: the buffer at each group of registers and
# the trunk's, and the square that one group may span, in um
set port_clear_cells {sg13g2_buf_4 sg13g2_buf_16}
set port_clear_reach 200

# Buffers of the scan enable and test mode trees: at the pins, and at the
# levels above, whose wires run up to a millimetre
set control_tree_cells {sg13g2_buf_1 sg13g2_buf_4}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_path_count 20

# Units whose paths the placed report lists by name
set report_units {
  tracker     u_peak_tracker.*
  through-bus u_xbus_stages.*
}
