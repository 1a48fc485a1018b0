# ============================================================================
# report.tcl
# Timing, utilization and cell counts of the placed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/checks.tcl

open_stage place
read_constraints
estimate_parasitics -placement

set report_file $build_dir/place_report.rpt
file delete -force $report_file

proc section {title body} {
  set rule [string repeat - 76]
  set text ""
  with_output_to_variable text [list uplevel #0 $body]
  set channel [open $::report_file a]
  puts $channel "$rule\n$title\n$rule\n\n$text"
  close $channel
  puts "$rule\n$title\n$rule\n\n$text"
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

section "Utilization" {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "die                %10.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
  puts [format "core               %10.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
  puts [format "standard cells     %10d" $cells]
  puts [format "standard-cell area %10.0f um2" $cell_area]
  puts [format "SRAM area          %10.0f um2" $macro_area]
  puts [format "utilization        %10.4f" [expr {($cell_area + $macro_area) / $core_area}]]
}

section "Cells by kind" {
  report_cell_usage -verbose
}

# ----------------------------------------------------------------------------
# Timing, func mode, slow corner, ideal clocks
# ----------------------------------------------------------------------------

section "Worst slack" {
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

section "Worst endpoints" {
  report_checks -path_delay max -group_path_count $report_path_count -format end -digits 3
}

section "Worst path" {
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

section "SRAM read paths" {
  report_checks -path_delay max -from [get_cells *.u_macro] -group_path_count 4 -format end -digits 3
  report_checks -path_delay max -from [get_cells *.u_macro] -fields {slew cap fanout} -digits 3
}

foreach {unit pattern} $report_units {
  section "Paths into $unit ($pattern)" {
    report_checks -path_delay max -to [get_cells $pattern] -group_path_count 4 -format end -digits 3
    report_checks -path_delay max -to [get_cells $pattern] -fields {slew cap fanout} -digits 3
  }
}

section "Constraint check" {
  check_constraints
}

end_stage report
