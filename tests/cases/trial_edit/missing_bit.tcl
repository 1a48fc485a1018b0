# ============================================================================
# missing_bit.tcl
# Edit of a revision bit that the register does not have
# ============================================================================

# Expected: trial: revision bit 16 has no cell or no spare tie

set trial_revision_bits {16}
