# ============================================================================
# place.tcl
# Port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/checks.tcl

open_stage spares
read_constraints

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# SRAM outputs stay straight wires into their read registers
hold_sram_reads

buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The test controls stand under case analysis, which port buffering passes
# over, so each gets its buffer here.
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell $port_buffer_cell \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Test control trees
# ----------------------------------------------------------------------------

# Each test control reaches a scan or test enable on every flip-flop or
# clock gate, about 10,800 and 1,100 pins. The timing-driven placement
# buffers these nets in long strings (scan enable took 2,015 buffers in up to
# 27 levels), so that tree is taken out and built anew by position: loads in
# runs along a serpentine, the fanout limit to a buffer at every level.
proc buffer_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "place: [$inst getName] has no output"
}

# Loads behind the buffers and inverters of a net, each with its count of
# inversions, and those cells
proc tree_leaves {net inversions} {
  set leaves {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_cell $inst]} {
      set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
      lassign [tree_leaves [[output_iterm $inst] getNet] [expr {$inversions + $odd}]] below inside
      lappend leaves {*}$below
      lappend cells $inst {*}$inside
    } else {
      lappend leaves [list $iterm $inversions]
    }
  }
  list $leaves $cells
}

proc serpentine {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $iterm $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  lsort -integer -index 1 [lsort -integer -index 2 $keyed]
}

proc control_tree {port} {
  set block [ord::get_db_block]
  set port_loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "place: $port drives [llength $port_loads] pins, not its port buffer"
  }
  set net [[output_iterm [[lindex $port_loads 0] getInst]] getNet]

  lassign [tree_leaves $net 0] leaves cells
  set loads {}
  foreach leaf $leaves {
    lassign $leaf iterm inversions
    if {$inversions % 2} {
      error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes $port inverted"
    }
    lappend loads $iterm
  }
  foreach inst $cells {
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }

  set die [$block getDieArea]
  set buffers 0
  set level 0
  while {[llength $loads] > $::fanout_limit} {
    set master [[ord::get_db] findMaster [lindex $::control_tree_cells [expr {min($level, 1)}]]]
    set band [expr {int(sqrt(double([$die dx]) * [$die dy] * $::fanout_limit / [llength $loads]))}]
    set ordered [serpentine $loads $band]
    set groups [expr {([llength $ordered] + $::fanout_limit - 1) / $::fanout_limit}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $ordered] / $groups}]
      set last [expr {($group + 1) * [llength $ordered] / $groups - 1}]
      set members [lrange $ordered $first $last]
      set name ${port}_tree$buffers
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
        incr sum_x [lindex $entry 3]
        incr sum_y [lindex $entry 4]
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "place: $port reaches [llength $leaves] pins through $buffers buffers, in place of [llength $cells]"
}

foreach port {scan_en test_mode} {
  control_tree $port
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

estimate_parasitics -placement

share_tie_cells [join $tie_high_pin /] -max_fanout $tie_fanout
share_tie_cells [join $tie_low_pin /] -max_fanout $tie_fanout

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

# Nets of the test controls are repaired too, which sizes their trees
repair_design -case_ports

repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
global_connect

check_placement
check_macros
check_supplies
check_sram_reads
check_spares

save_stage place

end_stage place
