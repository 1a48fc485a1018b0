# ============================================================================
# eco.tcl
# Timing repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl

open_stage_corners route
read_constraints_on_tree
set_dont_use $repair_dont_use
hold_sram_reads

set_sram_hold_uncertainty
set block [ord::get_db_block]

# Parasitics of the routed stage come from an extraction in another session,
# since extracting here would drop the router's patches
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

set changes_file $build_dir/eco_changes.rpt
set changes [open $changes_file w]

proc slack_line {label} {
  set words {}
  foreach corner {slow fast} {
    lappend words [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  set line "eco: $label: [join $words {, }] ns"
  puts $line
  puts $::changes $line
}

# The slacks count the flow's hold margin at the SRAM clock pins
slack_line "before, route.spef"

# ----------------------------------------------------------------------------
# Need of a round
# ----------------------------------------------------------------------------

set misses {}
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < $setup_margin} {
    lappend misses "setup at $corner under $setup_margin ns"
  }
  if {[worst_slack -min -scene $corner] < $hold_margin} {
    lappend misses "hold at $corner under $hold_margin ns"
  }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                        fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    lappend misses "$count $kind violations"
  }
}

if {![llength $misses]} {
  # The routed database passes through unchanged, fill and wires as the
  # router left them
  set line "eco: the round found nothing to repair; eco.odb is route.odb unchanged"
  puts $line
  puts $changes $line
  close $changes
  # The copies take the time of this run, since make compares them with
  # the stage's stamp
  foreach kind {odb def} {
    file copy -force $build_dir/route.$kind $build_dir/eco.$kind
    file mtime $build_dir/eco.$kind [clock seconds]
  }
} else {
  set line "eco: repair for [join $misses {, }]"
  puts $line
  puts $changes $line
  source $flow_dir/eco_round.tcl
  save_stage eco
}

end_stage eco
