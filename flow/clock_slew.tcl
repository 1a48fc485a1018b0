# ============================================================================
# clock_slew.tcl
# Clock pin slew of the routed block at the typical corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/reporting.tcl

# The typical corner alone, so that each pin's slew is that corner's
open_stage_corners final typ
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

start_report $build_dir/clock_slew.rpt

report_clock_slew_section

finish_report

end_stage clock_slew
