# ============================================================================
# trial_edit.tcl
# Metal-only trial edit of revision bits
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/spares.tcl
source $flow_dir/settings/trial.tcl

# A scratch session from the final DEF, so the block's own database is
# never written
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_timing_libraries
read_def $::env(TRIAL_START_DEF)
read_constraints_on_tree

# A bad edit of the stage's test replaces settings or spoils the start
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
  source $::env(TRIAL_CASE)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changes [open $build_dir/trial_edit.rpt w]
proc note {line} {
  puts "trial: $line"
  puts $::changes $line
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { pin_name $iterm }]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trial: [$inst getName] has no output"
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# A shape is {box LAYER X0 Y0 X1 Y1} or {via VIA X Y}
proc wire_shapes {wire} {
  set result {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "trial: [[$wire getNet] getName] has a via that is not the technology's"
      }
      lappend result [list via $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    } else {
      lappend result [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  return $result
}

proc shape_layers {item} {
  if {[lindex $item 0] eq "via"} {
    set via [lindex $item 1]
    return [list [$via getBottomLayer] [$via getTopLayer]]
  }
  return [list [lindex $item 1]]
}

proc shape_text {item} {
  if {[lindex $item 0] eq "via"} {
    lassign $item kind via x y
    return "[$via getName] $x $y"
  }
  lassign $item kind layer x0 y0 x1 y1
  return "[$layer getName] $x0 $y0 $x1 $y1"
}

# Shapes on a routing layer above the edit's top layer
proc upper_shapes {names} {
  set top [[$::tech findLayer $::trial_layer_top] getRoutingLevel]
  set result {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach item [wire_shapes [$net getWire]] {
      foreach layer [shape_layers $item] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
          lappend result [shape_text $item]
          break
        }
      }
    }
  }
  lsort $result
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
set start_connections [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  dict set start_connections [$inst getName] $count
}

# ----------------------------------------------------------------------------
# Edit by name
# ----------------------------------------------------------------------------

# The revision cell and its spare tie swap nets: the spare drives the bit,
# and the revision cell drives the net that the spare had of its own. Both
# are dont_touch, which is lifted for the edit alone.
proc swap_outputs {first second} {
  set first_pin [output_pin $first]
  set second_pin [output_pin $second]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  if {$first_net eq "NULL" || $second_net eq "NULL"} {
    error "trial: [$first getName] or [$second getName] drives no net"
  }
  set held [list [$first isDoNotTouch] [$second isDoNotTouch] [$first_net isDoNotTouch] [$second_net isDoNotTouch]]
  foreach object [list $first $second $first_net $second_net] {
    $object setDoNotTouch 0
  }
  $first_pin disconnect
  $second_pin disconnect
  $first_pin connect $second_net
  $second_pin connect $first_net
  foreach object [list $first $second $first_net $second_net] state $held {
    $object setDoNotTouch $state
  }
  note "edit: [pin_name $first_pin] cut from [$first_net getName], joined to [$second_net getName]"
  note "edit: [pin_name $second_pin] cut from [$second_net getName], joined to [$first_net getName]"
  return [list $first_pin $second_pin]
}

set joined_pins {}
set spare_moves [open $build_dir/trial_spares.txt w]
foreach bit $trial_revision_bits {
  set cell NULL
  foreach level {low high} {
    set found [$block findInst "u_reg_file.g_revision\[$bit\].u_tie.g_$level.u_cell"]
    if {$found ne "NULL"} {
      set cell $found
    }
  }
  set spare [$block findInst spare_revision_$bit]
  if {$cell eq "NULL" || $spare eq "NULL"} {
    error "trial: revision bit $bit has no cell or no spare tie"
  }
  set spare_net [[output_pin $spare] getNet]
  if {$spare_net eq "NULL" || [$spare_net getName] ne "spare_revision_${bit}_net"} {
    error "trial: spare_revision_$bit is not on its own net"
  }
  note "edit: bit $bit, [[$cell getMaster] getName] to [[$spare getMaster] getName]"
  lappend joined_pins {*}[swap_outputs $cell $spare]
  puts $spare_moves "taken spare_revision_$bit"
  puts $spare_moves "given [string map {\\ {}} [$cell getName]]"
}
close $spare_moves

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

set routed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set routed $name "pins changed"
  }
}

# Nets whose wire covers a joined pin on the access layer
set access_layer [$tech findLayer $trial_access_layer]
foreach iterm $joined_pins {
  set pin [box_of $iterm]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    if {![overlaps $pin [box_of [$net getWire]]]} continue
    foreach item [wire_shapes [$net getWire]] {
      if {[lindex $item 0] eq "box" && [lindex $item 1] eq $access_layer && [overlaps $pin [lrange $item 2 5]]} {
        dict set routed [$net getName] "$trial_access_layer over [pin_name $iterm]"
        break
      }
    }
  }
}

# Nothing above the edit's layers may change
foreach name [dict keys $routed] {
  if {[llength [upper_shapes [list $name]]]} {
    error "trial: $name has wire above $trial_layer_top that the route would change"
  }
}

foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  note "route: $name ([dict get $routed $name], [llength [$net getITerms]] pins)"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------

# The router moves neighbours' wires to make way. Each other net is made
# special for the route, with its shapes copied to special wires and its own
# wire detached, and the wire is attached again unchanged afterwards.
proc special_copy {net items} {
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  return $special
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [special_copy $net [wire_shapes $wire]]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
note "held: [llength $held] nets"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A net with one pin gets no wire
set_routing_layers -signal $trial_layer_bottom-$trial_layer_top
global_route
detailed_route \
  -bottom_routing_layer $trial_layer_bottom \
  -top_routing_layer $trial_layer_top \
  -bridge_antennas \
  -output_drc $build_dir/trial_drc.rpt

foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell keeps its master, place, orientation, status and count of
# connections, and none is added or removed
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  if {![dict exists $start_cells $name]} {
    lappend faults "$name added"
  } elseif {[dict get $start_cells $name] ne $state} {
    lappend faults "$name changed"
  } elseif {[dict get $start_connections $name] != $count} {
    lappend faults "$name has $count connections, [dict get $start_connections $name] at the start"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "cell count [dict size $start_cells] -> [llength [$block getInsts]]"
}
if {[llength $faults]} {
  error "trial: cells changed: [join [lrange $faults 0 9] {, }]"
}
note "cells: [dict size $start_cells], none added, removed, moved or resized, each with its count of connections"

foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  if {[$net getWire] eq "NULL"} {
    if {$pins > 1} {
      error "trial: $name was not routed"
    }
    note "wire: $name has one pin and no wire"
    continue
  }
  set lengths [dict create]
  set vias [dict create]
  foreach item [wire_shapes [$net getWire]] {
    if {[lindex $item 0] eq "via"} {
      dict incr vias [[[lindex $item 1] getBottomLayer] getName]
    } else {
      lassign $item kind layer x0 y0 x1 y1
      dict incr lengths [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set wire_text [lmap layer [lsort [dict keys $lengths]] { format "%s %.2f um" $layer [microns [dict get $lengths $layer]] }]
  set via_text [lmap layer [lsort [dict keys $vias]] { format "%d up from %s" [dict get $vias $layer] $layer }]
  note "wire: $name [join $wire_text {, }]; vias [join $via_text {, }]"
}

detailed_route -check_only -output_drc $build_dir/trial_check.rpt
set channel [open $build_dir/trial_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build_dir/trial_antenna.rpt]
note "checks: $violations router violations, $antennas antenna violations"
close $changes
if {$violations || $antennas} {
  error "trial: the edit leaves $violations router violations and $antennas antenna violations"
}

write_def $build_dir/final.def
