# ============================================================================
# extract.tcl
# Parasitics of a routed stage, in a session of its own
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_name $::env(EXTRACT_STAGE)

# The database is not saved here, since extraction drops the router's
# patches. One extraction serves both corners.
open_stage_corners $stage_name
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$stage_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$stage_name.spef
}

foreach corner {slow fast} {
  puts [format "extract: %s %s setup %.3f hold %.3f ns" $stage_name $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

end_stage extract
