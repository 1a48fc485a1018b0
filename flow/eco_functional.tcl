# ============================================================================
# eco_functional.tcl
# Functional ECO, revision cells and spares on a routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/checks.tcl

# The start is another build's final database
define_corners slow fast
foreach corner {slow fast} {
  set kind [string toupper $corner]
  read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
  read_liberty -corner $corner $::env(SRAM_${kind}_LIB)
}
read_db $::env(ECO_START_ODB)
read_constraints_on_tree
set_dont_use $repair_dont_use

source $build_dir/eco_logic.tcl
source $build_dir/eco_spares.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set changes [open $build_dir/eco_functional.rpt w]
proc note {line} {
  puts "eco: $line"
  puts $::changes $line
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_dont_touch [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set start_dont_touch [$inst getName] 1
  }
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Fillers are taken out and put back where no new cell lands, under their
# own names
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# ----------------------------------------------------------------------------
# Nets and cells by description
# ----------------------------------------------------------------------------

proc new_cell {master name} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  odb::dbInst_create $::block $library_cell $name
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The net of a source: {net NAME}, {pin INSTANCE PIN} or {port NAME}. A
# register output that had no load gets a net of its own.
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    net {
      return [named_net $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [named_net "eco_[regsub -all {[^A-Za-z0-9]+} $name _]_${pin}_net"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "eco: source $source not understood"
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Changed logic
# ----------------------------------------------------------------------------

set new_cells {}

foreach entry $eco_named_cells {
  lassign $entry master name
  lappend new_cells [new_cell $master $name]
}

foreach entry $eco_logic_cells {
  lassign $entry master name pins
  set inst [new_cell $master $name]
  lappend new_cells $inst
  foreach pin_entry $pins {
    set pin [lindex $pin_entry 0]
    connect_pin $inst $pin [source_net [lrange $pin_entry 1 end]]
  }
}

# Each changed register input moves to its new cone
set sweep {}
foreach entry $eco_endpoints {
  lassign $entry name pin source
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $source]
  if {$old ne "NULL"} {
    lappend sweep [$old getName]
  }
}

# Old logic that now drives nothing goes, with the antenna diodes of its nets
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode_cell} {
      incr count
    }
  }
  return $count
}

set removed_cells {}
set removed_nets 0
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[[$inst getMaster] getName] eq $antenna_diode_cell} {
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    # Registers, macros, clock gates and cells named in the RTL stay
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [string first . [$inst getName]] >= 0} {
      continue
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [loads [$iterm getNet]]} {
        set outputs_used 1
      }
    }
    if {$outputs_used} continue
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] ni {POWER GROUND}} {
        lappend sweep [$input_net getName]
      }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

set channel [open $build_dir/eco_removed_cells.txt w]
puts $channel [join [lsort -dictionary [lmap entry $removed_cells { lindex $entry 0 }]] "\n"]
close $channel

note "logic: [llength $eco_endpoints] register inputs moved, [llength $eco_logic_cells] cells copied, [llength $eco_named_cells] named cells added, [llength $removed_cells] cells and $removed_nets nets of the old logic removed"

# ----------------------------------------------------------------------------
# Seeds of the new logic
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# passed on through the new cells in a few rounds
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set seeded [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $start_cells $name] || [dict exists $seeded $name]} {
          lassign [cell_centre $neighbour] x y
          incr xs $x
          incr ys $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      dict set seeded [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $seeded [$inst getName]]} {
    error "eco: [$inst getName] shares no net with a placed cell"
  }
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

set island_masters {}
foreach {master count} $spare_island {
  for {set index 1} {$index <= $count} {incr index} {
    lappend island_masters $master
  }
}

set spare_cells {}
set island 0
foreach centre $spare_centres {
  incr island
  set prefix [format "spare_%02d" $island]
  set x [dbu [lindex $centre 0]]
  set y [dbu [lindex $centre 1]]
  set island_cells {}
  set counts [dict create]
  foreach master $island_masters {
    set short [string range $master 7 end]
    dict incr counts $short
    lappend island_cells [new_cell $master ${prefix}_${short}_[dict get $counts $short]]
  }

  # Inputs tied low, tie_fanout pins a tie cell
  set tied_pins {}
  foreach inst $island_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend tied_pins $iterm
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $tied_pins]} {incr first $tie_fanout} {
    incr ties
    set tie [new_cell $spare_tie_low ${prefix}_tielo_$ties]
    set net [named_net ${prefix}_tielo_${ties}_net]
    connect_pin $tie L_LO $net
    foreach iterm [lrange $tied_pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend island_cells $tie
  }
  for {set index 1} {$index <= $spare_free_ties} {incr index} {
    lappend island_cells [new_cell $spare_tie_high ${prefix}_tiehi_$index]
    lappend island_cells [new_cell $spare_tie_low ${prefix}_tielo_[expr {$ties + $index}]]
  }

  foreach inst $island_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend spare_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells, every start cell locked
# ----------------------------------------------------------------------------

proc lock_cells {names} {
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_cells {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

# Free stretch of a row for a cell of the given width, nearest to a seed,
# clear of every placed cell, placement blockage and region
proc row_spans {} {
  set spans [dict create]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$::block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes $box
    }
  }
  foreach row [$::block getRows] {
    dict set spans [[$row getBBox] yMin] {}
  }
  foreach box $boxes {
    foreach row_y [dict keys $spans] {
      if {[$box yMin] < $row_y + $::row_height && $row_y < [$box yMax]} {
        dict lappend spans $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $spans
}

proc free_slot {width seed_x seed_y} {
  set best {}
  set best_cost inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set dy [expr {abs($row_y - $seed_y)}]
    if {$dy >= $best_cost} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken [lsort -integer -index 0 [dict get $::spans $row_y]]
    set free_from $origin
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      set gap_end [expr {min($x0, [$box xMax])}]
      if {$gap_end - $free_from >= $width} {
        set x [expr {max($free_from, min($seed_x, $gap_end - $width))}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width <= $gap_end} {
          set cost [expr {abs($x - $seed_x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y [$row getOrient]]
          }
        }
      }
      set free_from [expr {max($free_from, $x1)}]
    }
  }
  if {![llength $best]} {
    error "eco: no free stretch of [microns $width] um"
  }
  return $best
}

# Each revision cell and the tie of the other value take one free stretch
# of the row together, side by side, before the rest is legalized
set spans [row_spans]
set revision_spares {}
foreach inst $new_cells {
  if {![string match $revision_cells_pattern [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set other [expr {$master eq $spare_tie_high ? $spare_tie_low : $spare_tie_high}]
  regexp {g_revision\[(\d+)\]} [regsub -all {\\} [$inst getName] {}] -> bit
  set spare [new_cell $other spare_revision_$bit]
  set width [expr {[[$inst getMaster] getWidth] + [[$spare getMaster] getWidth]}]
  lassign [cell_centre $inst] seed_x seed_y
  lassign [free_slot $width $seed_x $seed_y] x y orient
  foreach cell [list $inst $spare] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus LOCKED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  dict lappend spans $y [list [lindex [$inst getLocation] 0] $x]
  $spare setDoNotTouch 1
  lappend revision_spares [list $inst $spare]
}
if {[llength $revision_spares] != 16} {
  error "eco: [llength $revision_spares] revision cells found, not 16"
}

set locked {}
lock_cells [dict keys $start_cells]
detailed_placement -max_displacement $eco_max_displacement
unlock_cells

foreach pair $revision_spares {
  lassign $pair inst spare
  $inst setPlacementStatus PLACED
  $spare setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  lassign [$spare getLocation] spare_x spare_y
  set gap [expr {$spare_x - $x - [[$inst getMaster] getWidth]}]
  if {$gap != 0 || $spare_y != $y} {
    error "eco: [$spare getName] is not against [$inst getName]"
  }
  note [format "revision: %s %s at (%.2f, %.2f), %s %s against it on the right" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [$spare getName] [[$spare getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Electrical repair of the touched nets
# ----------------------------------------------------------------------------

# The copied logic loads some register outputs past the fanout limit. Repair
# may buffer the nets on new cells and size the new cells, but no start
# cell changes.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
note [format "electrical: %d slew, %d capacitance, %d fanout violations at placement" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

set start_insts {}
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_insts $inst
  }
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}

# Only the nets on a new cell may be buffered: repair would otherwise also
# act on start nets far from the change, whose estimate at placement
# differs from their routed state
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  set on_new_cell 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set on_new_cell 1
      break
    }
  }
  if {!$on_new_cell} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $start_insts {
  if {![dict exists $start_dont_touch [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
lock_cells [dict keys $start_cells]
lock_cells [lmap pair $revision_spares { [lindex $pair 0] getName }]
lock_cells [lmap pair $revision_spares { [lindex $pair 1] getName }]
detailed_placement -max_displacement $eco_max_displacement
unlock_cells

estimate_parasitics -placement
note [format "electrical: %d slew, %d capacitance, %d fanout violations after repair" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_cells $inst
  }
}
set repair_cells [lmap inst $added_cells {
  if {[lsearch -exact [concat $new_cells $spare_cells [lmap pair $revision_spares { lindex $pair 1 }]] $inst] >= 0} continue
  set inst
}]
note "repair: [llength $repair_cells] cells added"

# Every start cell is where it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y status
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getPlacementStatus] ne $status} {
    error "eco: start cell $name moved or changed status"
  }
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# A start filler comes back unless a new cell covers part of it
set covered [dict create]
foreach inst $added_cells {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set library_cell [$db findMaster $master]
  set x1 [expr {$x + [$library_cell getWidth]}]
  set clear 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend dropped $name
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect

set channel [open $build_dir/eco_fillers_removed.txt w]
puts $channel [join [lsort -dictionary $dropped] "\n"]
close $channel
note "fill: $restored start fillers restored, [llength $dropped] under new cells removed"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# Nets on a new cell, and nets whose pin count changed, are routed again
set touched [dict create]
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "routing: [dict size $touched] nets routed again"

global_route -end_incremental

detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -output_drc $build_dir/eco_functional_drc.rpt

set antennas [check_antennas]
if {$antennas} {
  note "antennas: $antennas violations after routing, repaired"
  remove_fillers
  global_route -start_incremental
  repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
  lock_cells [lmap inst [$block getInsts] { $inst getName }]
  foreach inst $locked {
    if {[[$inst getMaster] getName] eq $antenna_diode_cell && ![dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  unlock_cells
  global_route -end_incremental
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  detailed_route \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top \
    -output_drc $build_dir/eco_functional_drc.rpt
}

detailed_route -check_only -output_drc $build_dir/eco_functional_check.rpt
set channel [open $build_dir/eco_functional_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
note "checks: $violations router violations, [check_antennas -report_file $build_dir/eco_functional_antenna.rpt] antenna violations"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc master_counts {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  join [lmap master [lsort [dict keys $counts]] { list $master [dict get $counts $master] }] {, }
}

note "added: logic [llength $eco_logic_cells] ([master_counts [lrange $new_cells [llength $eco_named_cells] end]])"
note "added: revision cells [llength $eco_named_cells], their spare ties [llength $revision_spares]"
note "added: repair buffers [llength $repair_cells] ([master_counts $repair_cells])"
note "added: spares [llength $spare_cells] in [llength $spare_centres] islands ([master_counts $spare_cells])"
close $changes

check_placement
check_macros
check_supplies
check_sram_reads

save_stage route

end_stage eco
