# ============================================================================
# trial.tcl
# Trial metal-only edit of one revision bit
# ============================================================================

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Bit 4 reads 1 in 0x0150 from a tiehi. The edit moves it to the tielo
# beside it, and the tiehi takes over the spare's own net, so both cells
# keep exactly one connection.
set trial_revision_bits {4}

# ----------------------------------------------------------------------------
# Routing of the edited nets
# ----------------------------------------------------------------------------

# Every other net is held as it is. A net whose Metal2 covers a pin that the
# edit connects is routed again with the edited nets, since the pin has no
# other access.
set trial_layer_bottom Metal2
set trial_layer_top    Metal3
set trial_access_layer Metal2
