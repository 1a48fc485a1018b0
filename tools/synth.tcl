# ============================================================================
# synth.tcl
# Block synthesis with gatesyn
# ============================================================================

# The make include passes every path in the environment
set top        $env(DESIGN_TOP)
set out_dir    $env(SYNTH_DIR)
set stage_dir  $env(SYNTH_STAGES)
set sdc_file   $env(SYNTH_SDC)
set rtl_files  $env(RTL_FILES)
set lanes      $env(DESIGN_LANES)

set_thread_count $env(SYNTH_THREADS)

source [file join [file dirname [info script]] synth_settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# For the release comparison undefined values are fixed as the text is
# read, so that the words file and the netlist give them the same value
set words [expr {[info exists env(SYNTH_WORDS)] && $env(SYNTH_WORDS) ne "0"}]
if {$words} {
  read_rtl -top $top -parameter LANES=$lanes -undefined fixed $rtl_files
} else {
  read_rtl -top $top -parameter LANES=$lanes $rtl_files
}
link_design $top

set clock_gates [instantiated_clock_gates]
if {![llength $clock_gates]} {
  error "synthesis: no clock gate found"
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

set clock_gating [set_block_clock_gating]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if {$words} {
  synthesize -stages $stage_dir -words $out_dir/words.v -removed $out_dir/removed.tsv
} else {
  synthesize -stages $stage_dir
}
if {$clock_gating} {
  write_hints $out_dir/hints
}

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------

# Buffers and ties are counted apart, since layout rebuilds both
set counts [dict create cells 0 buffers 0 ties 0 macros 0 logic 0]
set areas  [dict create cells 0.0 buffers 0.0 ties 0.0 macros 0.0 logic 0.0]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    set kind ties
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict incr counts cells
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict set areas cells [expr {[dict get $areas cells] + $area}]
}

set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-24s %8s %14s" "" count "area (um2)"]
foreach {kind label} {cells "all cells" macros SRAMs buffers buffers ties "tie cells" logic "logic cells"} {
  puts $report [format "%-24s %8d %14.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
close $report
