# ============================================================================
# spares.tcl
# Spare islands and revision spare ties
# ============================================================================

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Cells of one island, with their counts. The centres come from
# flow/spare_centres.py.
set spare_island {
  sg13g2_inv_2     2
  sg13g2_inv_4     1
  sg13g2_nand2_2   2
  sg13g2_nor2_2    2
  sg13g2_a21oi_1   1
  sg13g2_o21ai_1   1
  sg13g2_a22oi_1   1
  sg13g2_mux2_2    2
  sg13g2_buf_2     1
  sg13g2_buf_4     1
  sg13g2_sdfrbpq_1 1
}

# Every input of a spare, the flip-flop's clock, reset and scan pins
# included, is tied low, so the flip-flop is held in reset and its output
# is 0 from power-up. One tie cell holds at most tie_fanout pins.
set spare_tie_low  sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# Tie cells of each value that each island keeps free for a later edit
set spare_free_ties 1

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

# Cells of the revision bits, found by name; the tie of the other value is
# placed against each
set revision_cells_pattern {u_reg_file.g_revision*}
set revision_bits 16
