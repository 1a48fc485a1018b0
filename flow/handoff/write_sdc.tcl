# ============================================================================
# write_sdc.tcl
# One mode's constraints resolved on the routed block
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)

# Both corners with their parasitics, so that each port budget counts from
# the register nearest the mean clock arrival at either corner
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

write_sdc -digits 4 $::env(HANDOFF_WRITTEN_SDC)
