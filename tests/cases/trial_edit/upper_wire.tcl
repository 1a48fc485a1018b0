# ============================================================================
# upper_wire.tcl
# Edit of bit 0, whose net has Metal3, routed on Metal2 alone
# ============================================================================

# Expected: has wire above Metal2 that the route would change

set trial_revision_bits {0}
set trial_layer_top     Metal2
