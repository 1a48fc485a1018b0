# ============================================================================
# settings_block_outline.tcl
# Derivative settings with the block's outline
# ============================================================================

# Expected: FAIL settings aspect

set die_width  2344.32
set die_height 1674.54
