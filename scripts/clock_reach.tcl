# ============================================================================
# clock_reach.tcl
# Register clock arrival against distance from the clock pin
# ============================================================================

# Run by OpenROAD on a routed build folder (CLOCK_REACH_BUILD) with its
# extraction, at the slow corner

set build $::env(CLOCK_REACH_BUILD)
set bin   [expr {[info exists ::env(CLOCK_REACH_BIN)] ? $::env(CLOCK_REACH_BIN) : 250.0}]

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set entry [[$block findBTerm clk] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2.0 / $dbu}]
set entry_y [expr {([$entry yMin] + [$entry yMax]) / 2.0 / $dbu}]

# Rising-edge registers of clk, SRAMs and clock gates left out
set sums [dict create]
set all {}
set farthest 0.0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *slgcp* [$master getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
  set farthest [expr {max($farthest, $distance)}]
  set key [expr {int($distance / $bin)}]
  dict lappend sums $key $arrival
  lappend all [list $distance $arrival]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts [format "reach: clk pin at %.1f %.1f um, %d registers, farthest %.0f um, mean arrival %.3f ns" \
  $entry_x $entry_y [llength $all] $farthest [mean [lmap entry $all { lindex $entry 1 }]]]
puts [format "%-14s %8s %10s %10s %10s" "distance, um" registers mean earliest latest]
foreach key [lsort -integer [dict keys $sums]] {
  set values [dict get $sums $key]
  set sorted [lsort -real $values]
  puts [format "%5.0f to %5.0f %8d %10.3f %10.3f %10.3f" [expr {$key * $bin}] [expr {($key + 1) * $bin}] \
    [llength $values] [mean $values] [lindex $sorted 0] [lindex $sorted end]]
}
