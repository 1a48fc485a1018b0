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

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units
read_liberty $env(STDCELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)

# The technology LEF gives real wires in place of the wire load model
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
read_lef $env(SRAM_LEF)

set_dont_use $env(SYNTH_DONT_USE)

# The library bars its clock gate from free use. The RTL instantiates it,
# and clock gating infers more.
unset_dont_use $env(SYNTH_CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the layout and the equivalence checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$lanes $rtl_files
link_design $top

# Clock gates are instantiated in their wrapper and are kept as written,
# also where an enable is constant.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $registers [get_full_name $cell]]} continue
  if {[get_property $cell ref_name] eq $env(SYNTH_CLOCK_GATE_CELL)} {
    lappend clock_gates $cell
  }
}
if {![llength $clock_gates]} {
  error "synthesis: no clock gate found"
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Inferred gates leave their test enable to the floorplan, which ties it to
# test_mode. The hints let the equivalence check pair the gated registers.
set clock_gating [expr {$env(SYNTH_CLOCK_GATING) ne "0"}]
if {$clock_gating} {
  lassign $env(SYNTH_CLOCK_GATE_BITS) least_bits most_bits
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE_CELL) -min_bits $least_bits -max_bits $most_bits
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $stage_dir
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
