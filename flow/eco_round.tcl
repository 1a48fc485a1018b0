# ============================================================================
# eco_round.tcl
# Edits, incremental routing and checks of one repair round
# ============================================================================

# Sourced by eco.tcl on the routed database with its parasitics read

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each cell's master and place, and each net's pin count
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  list $cells $nets
}

remove_fillers
lassign [layout_state] cells_before nets_before

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement

lassign [layout_state] cells_after nets_after

set added   {}
set resized {}
set moved   {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]

# Nets on a changed cell, and nets whose pin count changed, lose their wires
# and are routed again
set touched [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

# Counts by kind, and the masters of added and resized cells
proc master_counts {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  set words {}
  foreach master [lsort [dict keys $counts]] {
    lappend words "$master [dict get $counts $master]"
  }
  join $words {, }
}

foreach line [list \
  "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed, [dict size $touched] nets routed again" \
  "eco: added: [master_counts $added]" \
  "eco: resized to: [master_counts $resized]"] {
  puts $line
  puts $changes $line
}
close $changes

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -output_drc $build_dir/eco_drc.rpt

filler_placement $fill_cells
global_connect

detailed_route -check_only -output_drc $build_dir/eco_check.rpt
set channel [open $build_dir/eco_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: $violations router violations, [check_antennas -report_file $build_dir/eco_antenna.rpt] antenna violations"

check_placement
check_macros
check_supplies
check_sram_reads
check_spares
