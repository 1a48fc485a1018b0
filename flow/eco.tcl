# ============================================================================
# eco.tcl
# Timing repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl

open_stage_corners final
read_constraints_on_tree
set_dont_use $repair_dont_use

set_sram_hold_uncertainty
set block [ord::get_db_block]

# Parasitics come from an extraction in another session, one file for each
# corner, since extracting here would drop the router's patches
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

proc slack_line {label} {
  set words {}
  foreach corner {slow fast} {
    lappend words [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  puts "eco: $label: [join $words {, }] (ns, with the flow's hold margin at the SRAMs)"
}

slack_line "before"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each cell's master and place, and each net's pin count, before the edits
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Nets whose pins changed, moved or were resized lose their wires and are
# routed again
lassign [layout_state] cells_after nets_after
set changed_cells 0
set touched [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  incr changed_cells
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
set removed_cells [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

puts "eco: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $touched] nets routed again"
if {$changed_cells == 0 && $removed_cells == 0} {
  puts "eco: the repair found nothing to change; the database below is the final one with its fill laid again"
}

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
puts "eco: $violations router violations, [check_antennas] antenna violations; timing after the round needs a new extraction"

check_placement
check_macros
check_supplies
check_sram_reads

save_stage eco

end_stage eco
