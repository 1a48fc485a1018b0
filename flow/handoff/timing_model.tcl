# ============================================================================
# timing_model.tcl
# Liberty model of the routed block at one corner
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

# One corner alone: with several loaded, the model of the fast corner takes
# the slow clock-to-output delays.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_MODEL_SDC)

# Tool settings, so that the model times each gate as sign-off's timer does
source $::env(HANDOFF_MODEL_OPTIONS)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(HANDOFF_LIBERTY)
