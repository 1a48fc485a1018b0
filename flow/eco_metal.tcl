# ============================================================================
# eco_metal.tcl
# Metal-only edit of a routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/settings/metal.tcl

# A bad edit of the stage's test replaces the settings
if {[info exists ::env(METAL_CASE)] && $::env(METAL_CASE) ne ""} {
  source $::env(METAL_CASE)
}
source $flow_dir/checks.tcl

# The start is another build's final database
define_corners slow fast
foreach corner {slow fast} {
  set kind [string toupper $corner]
  read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
  read_liberty -corner $corner $::env(SRAM_${kind}_LIB)
}
read_db $::env(METAL_START_ODB)
read_constraints_on_tree

set block [ord::get_db_block]

set changes [open $build_dir/eco_metal.rpt w]
proc note {line} {
  puts "metal: $line"
  puts $::changes $line
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { pin_name $iterm }]
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# A shape is {box LAYER X0 Y0 X1 Y1}, {patch LAYER X0 Y0 X1 Y1} or
# {via VIA X Y}
proc wire_shapes {wire} {
  set result {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "metal: [[$wire getNet] getName] has a via that is not the technology's"
      }
      lappend result [list via $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    } else {
      set kind [expr {[$shapes isPatch] ? "patch" : "box"}]
      lappend result [list $kind [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  return $result
}

# Rectangle of a shape on one layer, or nothing
proc shape_rect {item layer} {
  if {[lindex $item 0] ne "via"} {
    lassign $item kind box_layer x0 y0 x1 y1
    return [expr {$box_layer eq $layer ? [list $x0 $y0 $x1 $y1] : {}}]
  }
  lassign $item kind via x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return {}
}

proc shape_layers {item} {
  if {[lindex $item 0] ne "via"} {
    return [list [lindex $item 1]]
  }
  set via [lindex $item 1]
  list [$via getBottomLayer] [$via getTopLayer]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc shapes_joined {a b} {
  foreach layer [shape_layers $a] {
    if {$layer in [shape_layers $b] && [touches [shape_rect $a $layer] [shape_rect $b $layer]]} {
      return 1
    }
  }
  return 0
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_joined {item iterm} {
  set pin_layer [[ord::get_db_tech] findLayer Metal1]
  set rect [shape_rect $item $pin_layer]
  expr {[llength $rect] && [touches $rect [box_of $iterm]]}
}

# Shape on the layers above the routing of the edit
proc is_upper {item} {
  set top [[[ord::get_db_tech] findLayer $::metal_layer_top] getRoutingLevel]
  foreach layer [shape_layers $item] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
      return 1
    }
  }
  return 0
}

# Groups of shapes joined to each other
proc shape_groups {items} {
  set group [lmap item $items { return -level 0 -1 }]
  set count 0
  for {set i 0} {$i < [llength $items]} {incr i} {
    if {[lindex $group $i] >= 0} continue
    lset group $i $count
    set queue [list $i]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      for {set j 0} {$j < [llength $items]} {incr j} {
        if {[lindex $group $j] < 0 && [shapes_joined [lindex $items $current] [lindex $items $j]]} {
          lset group $j $count
          lappend queue $j
        }
      }
    }
    incr count
  }
  return $group
}

# Appends shapes to a net's wire as paths of their own
proc append_shapes {net items} {
  set encoder [odb::new_dbWireEncoder]
  $encoder append [$net getWire]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign $item kind layer x0 y0 x1 y1
    set half [expr {[$layer getWidth] / 2}]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder newPath $layer ROUTED
    if {$kind eq "patch"} {
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    } elseif {$x1 - $x0 == 2 * $half && $y1 - $y0 > 2 * $half} {
      $encoder addPoint $x [expr {$y0 + $half}]
      $encoder addPoint $x [expr {$y1 - $half}]
    } elseif {$y1 - $y0 == 2 * $half && $x1 - $x0 > 2 * $half} {
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    } else {
      $encoder addPoint $x $y
      $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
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
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Wires that are kept, with the pins that their start nets reach
set kept_start [dict create]
foreach entry $metal_kept_wires {
  lassign $entry from to
  set net [$block findNet $from]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "metal: no routed net $from"
  }
  dict set kept_start $from [list [wire_shapes [$net getWire]] [$net getITerms]]
}

# ----------------------------------------------------------------------------
# Edit by name
# ----------------------------------------------------------------------------

# A pin whose net is not the one that the edit expects stops the stage, so
# that the edit is never made on another database. Tie nets and spares are
# dont_touch, which is lifted for the edit alone.
proc move_pin {inst_name pin from to} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: no pin $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {!($net eq "NULL" && $from eq "-") && ($net eq "NULL" || [$net getName] ne $from)} {
    error "metal: $inst_name/$pin is not on $from"
  }
  set target [$::block findNet $to]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $::block $to]
    note "edit: net $to created"
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held_net
  }
  $iterm connect $target
  $inst setDoNotTouch $held_inst
  note "edit: $inst_name/$pin [expr {$from eq "-" ? "(open)" : "cut from $from"}], joined to $to"
  return $iterm
}

proc free_pin {inst_name pin from} {
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "metal: $inst_name/$pin is not on $from"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $held
  note "edit: $inst_name/$pin cut from $from, left open"
}

set joined_pins {}
foreach move $metal_pin_moves {
  lappend joined_pins [move_pin {*}$move]
}

# Each revision bit moves from its cell's output to the tie of the other
# value beside it. The revision cell is then a free tie.
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal: [$inst getName] has no output"
}

foreach bit $metal_revision_bits {
  set cell_inst NULL
  foreach level {low high} {
    set cell "u_reg_file.g_revision\[$bit\].u_tie.g_$level.u_cell"
    set cell_inst [$block findInst $cell]
    if {$cell_inst ne "NULL"} break
  }
  set spare spare_revision_$bit
  if {$cell_inst eq "NULL" || [$block findInst $spare] eq "NULL"} {
    error "metal: revision bit $bit has no cell or no spare tie"
  }
  set output [output_pin $cell_inst]
  set net_name [[$output getNet] getName]
  free_pin $cell [[$output getMTerm] getName] $net_name
  set spare_output [output_pin [$block findInst $spare]]
  lappend joined_pins [move_pin $spare [[$spare_output getMTerm] getName] - $net_name]
}

# Cells taken from the spares and given to them, for the cell count
set spare_moves [open $build_dir/metal_spares.txt w]
foreach name [lsort -unique [lmap move $metal_pin_moves { lindex $move 0 }]] {
  if {[string match spare_* $name]} {
    puts $spare_moves "taken $name"
    note "spares: $name taken"
  }
}
foreach bit $metal_revision_bits {
  puts $spare_moves "taken spare_revision_$bit"
  note "spares: spare_revision_$bit taken"
  foreach level {low high} {
    set cell "u_reg_file.g_revision\[$bit\].u_tie.g_$level.u_cell"
    if {[$block findInst $cell] ne "NULL"} {
      puts $spare_moves "given $cell"
      note "spares: $cell given, a free tie"
    }
  }
}
close $spare_moves

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# Nets whose pins changed
set routed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set routed $name "pins changed"
  }
}

# Nets whose wire covers a joined pin on the access layer
set access_layer [[ord::get_db_tech] findLayer $metal_access_layer]
foreach iterm $joined_pins {
  set pin [box_of $iterm]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
    if {![overlaps $pin [box_of [$net getWire]]]} continue
    foreach item [wire_shapes [$net getWire]] {
      set rect [shape_rect $item $access_layer]
      if {[llength $rect] && [overlaps $pin $rect]} {
        dict set routed [$net getName] "$metal_access_layer over [pin_name $iterm]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Kept wires
# ----------------------------------------------------------------------------

# The start wire is split where it meets the layers above the edit. Groups
# below that lead only to pins now on the receiving net stay with the upper
# wire, the others are routed again with their nets. Where a dropped group
# met the upper wire, its via becomes a point that the router joins the
# receiving net to, through a terminal that lives for the route alone.
set kept [dict create]
set taps {}
set lifted {}
foreach entry $metal_kept_wires {
  lassign $entry from to
  lassign [dict get $kept_start $from] items start_iterms
  set upper {}
  set lower {}
  foreach item $items {
    if {[is_upper $item]} {
      lappend upper $item
    } else {
      lappend lower $item
    }
  }
  if {![llength $upper]} {
    error "metal: $from has no wire above $metal_layer_top"
  }
  set groups [shape_groups $lower]
  set keep $upper
  set points {}
  foreach group [lsort -unique $groups] {
    set members {}
    foreach item $lower id $groups {
      if {$id == $group} {
        lappend members $item
      }
    }
    set pins {}
    foreach iterm $start_iterms {
      foreach item $members {
        if {[pin_joined $item $iterm]} {
          lappend pins $iterm
          break
        }
      }
    }
    set joins {}
    foreach item $upper {
      foreach member $members {
        if {[shapes_joined $item $member]} {
          lappend joins $item
          break
        }
      }
    }
    set ends [lsort -unique [lmap iterm $pins { [$iterm getNet] getName }]]
    if {[llength $joins] && [llength $pins] && $ends eq [list $to]} {
      lappend keep {*}$members
      lappend lifted {*}$pins
      note "kept: $from, [llength $members] shapes to [join [lmap iterm $pins { pin_name $iterm }] {, }], for $to"
    } else {
      foreach item $joins {
        if {[lindex $item 0] eq "via"} {
          lappend points $item
        }
      }
      note "dropped: $from, [llength $members] shapes to [join [lmap iterm $pins { pin_name $iterm }] {, }]"
    }
  }
  if {![llength $points]} {
    error "metal: the kept wire of $from has no point where $to can join it"
  }
  dict set kept $to $keep
  set tap_layer [[ord::get_db_tech] findLayer $metal_layer_top]
  foreach point $points {
    set rect [shape_rect $point $tap_layer]
    set terminal [odb::dbBTerm_create [$block findNet $to] metal_tap_[llength $taps]]
    $terminal setIoType INOUT
    set terminal_pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $terminal_pin $tap_layer {*}$rect
    $terminal_pin setPlacementStatus PLACED
    lappend taps $terminal
    note "kept: $to joins its kept wire at ([microns [lindex $point 2]], [microns [lindex $point 3]]) on $metal_layer_top"
  }
  note "kept: $from, [llength $upper] shapes on Via3 and above, for $to"
}

# Pins that a kept wire already reaches are left out of the route
set lifted_nets {}
foreach iterm $lifted {
  lappend lifted_nets [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Nothing of the routed nets above the edit's layers may change, so such a
# net must hand its upper wire to a kept wire. The upper shapes of all
# routed nets are compared again after the route.
proc shape_text {item} {
  if {[lindex $item 0] eq "via"} {
    lassign $item kind via x y
    return "[$via getName] $x $y"
  }
  lassign $item kind layer x0 y0 x1 y1
  return "[$layer getName] $x0 $y0 $x1 $y1"
}

proc upper_shapes {names} {
  set result {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach item [wire_shapes [$net getWire]] {
      if {[is_upper $item]} {
        lappend result [shape_text $item]
      }
    }
  }
  lsort $result
}

set kept_sources [lmap entry $metal_kept_wires { lindex $entry 0 }]
foreach name [dict keys $routed] {
  if {$name ni $kept_sources && [llength [upper_shapes [list $name]]]} {
    error "metal: $name has wire above $metal_layer_top that the route would change"
  }
}
set start_upper [upper_shapes [dict keys $routed]]

foreach name [lsort [dict keys $routed]] {
  note "route: $name ([dict get $routed $name])"
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------

# The router moves wires of neighbours to make way. Each other net is
# therefore made special for the route, its shapes copied to special wires
# and its own wire detached, and the wire is attached again afterwards
# unchanged. Kept wires are special wires of their new net meanwhile.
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
set kept_specials {}
foreach name [dict keys $kept] {
  lappend kept_specials [special_copy [$block findNet $name] [dict get $kept $name]]
}
note "held: [llength $held] nets"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# An antenna on an edited net is mended by a bridge to another layer, never
# by a diode
global_route
detailed_route \
  -bottom_routing_layer $metal_layer_bottom \
  -top_routing_layer $metal_layer_top \
  -bridge_antennas \
  -output_drc $build_dir/eco_metal_drc.rpt

foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
foreach special $kept_specials {
  odb::dbSWire_destroy $special
}
foreach name [dict keys $kept] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal: $name was not routed to its kept wire"
  }
  append_shapes $net [dict get $kept $name]
}
foreach terminal $taps {
  odb::dbBTerm_destroy $terminal
}
foreach entry $lifted_nets {
  lassign $entry iterm net
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every start cell keeps its master, place, orientation and status, and no
# cell is added or removed
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend faults "$name added"
  } elseif {[dict get $start_cells $name] ne $state} {
    lappend faults "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "cell count [dict size $start_cells] -> [llength [$block getInsts]]"
}
if {[llength $faults]} {
  error "metal: base layers changed: [join [lrange $faults 0 9] {, }]"
}
note "cells: [dict size $start_cells], none added, removed, moved or resized"

if {[upper_shapes [dict keys $routed]] ne $start_upper} {
  error "metal: the routed nets' wire above $metal_layer_top differs from the start"
}
note "upper layers: [llength $start_upper] shapes of the routed nets above $metal_layer_top, as at the start"

# Length by layer of each routed net
foreach name [lsort [dict keys $routed]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal: $name was not routed"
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
  set wire_text [lmap layer [lsort [dict keys $lengths]] { format "%s %.1f um" $layer [microns [dict get $lengths $layer]] }]
  set via_text [lmap layer [lsort [dict keys $vias]] { format "%d up from %s" [dict get $vias $layer] $layer }]
  note "wire: $name [join $wire_text {, }]; vias [join $via_text {, }]"
}

detailed_route -check_only -output_drc $build_dir/eco_metal_check.rpt
set channel [open $build_dir/eco_metal_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build_dir/eco_metal_antenna.rpt]
note "checks: $violations router violations, $antennas antenna violations"
close $changes
if {$violations || $antennas} {
  error "metal: the edit leaves $violations router violations and $antennas antenna violations"
}

check_placement
check_macros
check_supplies
check_sram_reads

# Saved as the repair round's database, which the frozen flow's final stage
# opens; no repair runs on a metal-only change
save_stage eco

end_stage eco
