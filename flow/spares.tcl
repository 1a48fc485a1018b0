# ============================================================================
# spares.tcl
# Spare islands and revision spare ties
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/spares.tcl
source $flow_dir/checks.tcl

open_stage scan
read_constraints

source $build_dir/spare_centres.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc new_cell {master name} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "spares: no cell $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  odb::dbInst_create $::block $library_cell $name
}

# Every output of a spare drives a net of its own from the start, so that a
# later metal-only use moves pins between nets and changes no cell's count
# of connections
proc own_net {iterm name} {
  set net [odb::dbNet_create $::block $name]
  $iterm connect $net
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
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
  set island_cells {}
  set counts [dict create]
  foreach master $island_masters {
    set short [string range $master 7 end]
    dict incr counts $short
    set inst [new_cell $master ${prefix}_${short}_[dict get $counts $short]]
    set output [output_iterm $inst]
    own_net $output [$inst getName]_[[$output getMTerm] getName]
    lappend island_cells $inst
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
    set net [own_net [output_iterm $tie] ${prefix}_tielo_${ties}_net]
    foreach iterm [lrange $tied_pins $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend island_cells $tie
  }

  # Free ties of either level
  for {set index 1} {$index <= $spare_free_ties} {incr index} {
    set high [new_cell $spare_tie_high ${prefix}_tiehi_$index]
    own_net [output_iterm $high] ${prefix}_tiehi_${index}_net
    set low [new_cell $spare_tie_low ${prefix}_tielo_[expr {$ties + $index}]]
    own_net [output_iterm $low] ${prefix}_tielo_[expr {$ties + $index}]_net
    lappend island_cells $high $low
  }

  # The legalizer spreads each island from its centre. A dont_touch
  # flip-flop stops the tree builder, so the spare flip-flop stays free and
  # only its nets are held.
  set x [dbu [lindex $centre 0]]
  set y [dbu [lindex $centre 1]]
  foreach inst $island_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    lappend spare_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Revision spare ties
# ----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Stretches of each row taken by fixed cells, blockages and regions. The
# other cells are still at their global places and move round the pairs.
set spans [dict create]
foreach row [$block getRows] {
  dict set spans [[$row getBBox] yMin] {}
}
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc take_span {x0 y0 x1 y1} {
  foreach row_y [dict keys $::spans] {
    if {$y0 < $row_y + $::row_height && $row_y < $y1} {
      dict lappend ::spans $row_y [list $x0 $x1]
    }
  }
}
foreach box $boxes {
  take_span {*}$box
}

# Nearest free stretch of a row for a pair of the given width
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
    error "spares: no free stretch of [microns $width] um"
  }
  return $best
}

# Each revision cell and the tie of the other value take one stretch of a
# row, side by side, and are locked there, so that no later legalization
# parts them
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match $revision_cells_pattern [$inst getName]]} {
    regexp {g_revision\[(\d+)\]} [regsub -all {\\} [$inst getName] {}] -> bit
    lappend revision_cells [list $bit $inst]
  }
}
if {[llength $revision_cells] != $revision_bits} {
  error "spares: [llength $revision_cells] revision cells found, not $revision_bits"
}

set revision_lines {}
foreach entry [lsort -integer -index 0 $revision_cells] {
  lassign $entry bit inst
  set master [[$inst getMaster] getName]
  set other [expr {$master eq $spare_tie_high ? $spare_tie_low : $spare_tie_high}]
  set spare [new_cell $other spare_revision_$bit]
  [own_net [output_iterm $spare] spare_revision_${bit}_net] setDoNotTouch 1
  $spare setDoNotTouch 1
  lappend spare_cells $spare

  set width [expr {[[$inst getMaster] getWidth] + [[$spare getMaster] getWidth]}]
  set box [$inst getBBox]
  lassign [free_slot $width [$box xMin] [$box yMin]] x y orient
  set start_x $x
  foreach cell [list $inst $spare] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus LOCKED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  take_span $start_x $y $x [expr {$y + $row_height}]
  lappend revision_lines [format "revision bit %2d: %s at (%.2f, %.2f), spare_revision_%d %s against it" \
    $bit $master [microns $start_x] [microns $y] $bit $other]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set masters [dict create]
set area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set lines [list [format "spares: %d islands, %d spare cells (%s), %.0f um2" [llength $spare_centres] \
  [llength $spare_cells] [join [lmap name [lsort [dict keys $masters]] { list $name [dict get $masters $name] }] {, }] $area]]
lappend lines {*}$revision_lines
set channel [open $build_dir/spares.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

global_connect
check_spares
check_supplies -floorplanning

save_stage spares

end_stage spares
