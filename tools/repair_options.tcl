# ============================================================================
# repair_options.tcl
# laypnr options of the flow's hold repair
# ============================================================================

# Only ends that miss the hold margin are padded, and only up to it. By
# default the repair also pads ends that meet the margin narrowly: one
# repair round that found a single end 1 ps short added 371 hold cells.
set hold_repair_options {-hold_missed_only}
