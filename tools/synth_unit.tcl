# ============================================================================
# synth_unit.tcl
# Synthesis of one unit alone with gatesyn
# ============================================================================

set top       $env(UNIT_TOP)
set out_dir   $env(UNIT_DIR)
set sdc_file  $env(UNIT_SDC)
set rtl_files $env(RTL_FILES)

set_thread_count $env(SYNTH_THREADS)

source [file join [file dirname [info script]] synth_settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Parameters as the top instantiates the unit. For the top's own logic the
# units stand as black boxes.
set options {}
foreach parameter $env(UNIT_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $env(UNIT_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options $rtl_files
link_design $top

set clock_gates [instantiated_clock_gates]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

set_block_clock_gating

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize
report_results > $out_dir/results.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Standard cells only, as the block's cell count has them. Black boxes are
# neither cells nor macros of the unit.
set flip_flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set flip_flops [get_full_name $cell] 1
}
set cells 0
set registers 0
set gates 0
set area 0.0
set macros 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $env(UNIT_BLACKBOXES)} continue
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell ref_name] eq $env(SYNTH_CLOCK_GATE_CELL)} {
    incr gates
  } elseif {[dict exists $flip_flops [get_full_name $cell]]} {
    incr registers
  }
}

set report [open $out_dir/unit_size.rpt w]
puts $report [format "%-12s %s" unit $env(UNIT_NAME)]
puts $report [format "%-12s %d" cells $cells]
puts $report [format "%-12s %d" registers $registers]
puts $report [format "%-12s %d" gates $gates]
puts $report [format "%-12s %.1f" area $area]
puts $report [format "%-12s %d" macros $macros]
close $report
