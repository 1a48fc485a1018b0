# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/spares.tcl

open_stage floorplan
read_constraints

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# SRAM tie-offs
# ----------------------------------------------------------------------------

# The tie sharing of the placed stage parts every tie net that holds an SRAM
# input and any other pin, however close they stand, so each SRAM pin kept
# a tie cell of its own. The tied pins of each SRAM are grouped here instead,
# by level and in order along its pin edge, at most a tie fanout to a cell.
# Their nets are held, so that the tie steps below and later keep them whole.
# The BIST clock and enable keep a tie cell each, so that no coupling onto a
# shared tie net along the pin edge reaches them.
proc tie_level {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    foreach level {high low} pin [list $::tie_high_pin $::tie_low_pin] {
      if {[$master getName] eq [lindex $pin 0]} {
        return $level
      }
    }
  }
  return ""
}

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set block [ord::get_db_block]
set tie_groups 0
set tied_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [dict create high {} low {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set level [tie_level $net]
    if {$level ne ""} {
      dict lappend pins $level [list $iterm [pin_centre_x $iterm]]
    }
  }
  foreach level {high low} pin [list $tie_high_pin $tie_low_pin] {
    set shared {}
    set groups {}
    foreach entry [lsort -integer -index 1 [dict get $pins $level]] {
      if {[[[lindex $entry 0] getMTerm] getName] in $sram_tie_alone} {
        lappend groups [list $entry]
      } else {
        lappend shared $entry
      }
    }
    set count [llength $shared]
    set shared_groups [expr {($count + $tie_fanout - 1) / $tie_fanout}]
    for {set group 0} {$group < $shared_groups} {incr group} {
      set first [expr {$group * $count / $shared_groups}]
      set last [expr {($group + 1) * $count / $shared_groups - 1}]
      lappend groups [lrange $shared $first $last]
    }
    set master [[ord::get_db] findMaster [lindex $pin 0]]
    foreach members $groups {
      set name "[$inst getName]_tie_${level}_$tie_groups"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [lindex $pin 1]] connect $net
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
        incr tied_pins
      }
      set_dont_touch [get_nets ${name}_net]
      incr tie_groups
    }
  }
}
if {!$tie_groups} {
  error "global place: no tied SRAM pin found"
}
puts "global place: $tied_pins tied SRAM pins on $tie_groups tie cells"

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------

# Tie repair below gives every load a tie cell of its own and drops the
# synthesized one. Each revision bit must keep its cell under its RTL name,
# so that a metal-only change finds it, so the cells and their nets are held.
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match $revision_cells_pattern [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_cells
}
if {$revision_cells != $revision_bits} {
  error "global place: $revision_cells revision cells found, not $revision_bits"
}
puts "global place: $revision_cells revision cells held"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every other tie load gets its own tie cell here; placement then puts each
# one by its load, and the placed stage shares them again.
repair_tie_fanout [join $tie_high_pin /]
repair_tie_fanout [join $tie_low_pin /]
global_connect

global_placement -timing_driven -density $place_density -random_seed $place_seed

source $flow_dir/checks.tcl
check_supplies -floorplanning

save_stage global_place

end_stage global_place
