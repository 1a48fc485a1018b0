# ============================================================================
# eco_report.tcl
# Slacks after the repair round, on its own extraction
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl

open_stage_corners eco
read_constraints_on_tree
set_sram_hold_uncertainty

# The round's own routing is extracted afresh; a database that passed
# through unchanged reads the routed stage's extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}

set words {}
foreach corner {slow fast} {
  lappend words [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

set report [open $build_dir/eco_report.rpt w]
set channel [open $build_dir/eco_changes.rpt]
puts -nonewline $report [read $channel]
close $channel
puts $report "eco: after, eco.spef: [join $words {, }] ns"
close $report

set channel [open $build_dir/eco_report.rpt]
puts -nonewline [read $channel]
close $channel

end_stage eco_report
