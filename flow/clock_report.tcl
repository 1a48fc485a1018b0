# ============================================================================
# clock_report.tcl
# Clock trees, SRAM clocks and timing after the tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/reporting.tcl

open_stage_corners cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

start_report $build_dir/cts_report.rpt

report_clock_section
report_sram_clock_section
report_timing_section
report_scan_enable_section
report_gate_test_section

section "Checks" {
  check_sram_reads
  check_constraints
}

finish_report

end_stage clock_report
