# ============================================================================
# final_report.tcl
# Routed block on extracted wires, both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl
source $flow_dir/reporting.tcl

open_stage_corners final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The database is saved before this point, since extraction drops the
# router's patches. One extraction serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

start_report $build_dir/final_report.rpt

section "Size" {
  report_size
}

section "Routing" {
  report_routing
}

report_clock_section
report_sram_clock_section
report_timing_section
report_scan_enable_section
report_gate_test_section

section "Checks" {
  check_sram_reads
  check_spares
  check_constraints
}

finish_report

end_stage final_report
