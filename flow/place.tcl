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

# Loads in runs along a serpentine, a buffer at the centre of each run, level
# by level until the net itself drives no more than the fanout limit. The
# nets that it makes are kept in ::tree_nets.
proc position_tree {net loads name {cells {}}} {
  if {![llength $cells]} {
    set cells $::control_tree_cells
  }
  set ::tree_nets {}
  set block [ord::get_db_block]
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
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, 1)}]]]
    set band [expr {int(sqrt(double([$die dx]) * [$die dy] * $::fanout_limit / [llength $loads]))}]
    set ordered [serpentine $loads $band]
    set groups [expr {([llength $ordered] + $::fanout_limit - 1) / $::fanout_limit}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $ordered] / $groups}]
      set last [expr {($group + 1) * [llength $ordered] / $groups - 1}]
      set members [lrange $ordered $first $last]
      set buffer_name ${name}_tree$buffers
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set output [odb::dbNet_create $block ${buffer_name}_net]
      lappend ::tree_nets $output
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
  return $buffers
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

  set buffers [position_tree $net $loads $port]
  puts "place: $port reaches [llength $leaves] pins through $buffers buffers, in place of [llength $cells]"
}

foreach port {scan_en test_mode} {
  control_tree $port
}

# ----------------------------------------------------------------------------
# Port register clears
# ----------------------------------------------------------------------------

# A register that drives an output pin changes the pin when its domain's
# reset asserts, and the pin must then settle within the port's budget.
# Repair builds a reset net for recovery alone, and its last clears come
# about 5.5 ns after the edge. The clears of these registers therefore leave
# the domain's reset tree and take a tree of their own, built by position
# from the synchronizer's output.
proc pass_cell {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register behind an output pin, through buffers, inverters and delay
# cells
proc port_register {bterm} {
  set net [$bterm getNet]
  while {[set inst [driver_inst $net]] ne ""} {
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![pass_cell $inst]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Buffers left without a load after their clears moved, from the leaves up
proc prune_buffers {nets} {
  set destroyed {}
  while {[llength $nets]} {
    set above {}
    foreach net $nets {
      if {$net in $destroyed} continue
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      set driver [driver_inst $net]
      if {[llength $loads] || $driver eq "" || ![buffer_cell $driver]} continue
      set input [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend destroyed $net
      lappend above $input
    }
    set nets [lsort -unique $above]
  }
}

# Groups of at most the fanout limit, each within a square of the reach
proc local_groups {iterms reach} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr {int($reach * $unit)}]
  set groups {}
  set group {}
  foreach entry [serpentine $iterms $span] {
    lassign $entry iterm row key x y
    if {[llength $group]} {
      lassign $origin x0 y0
      if {[llength $group] >= $::fanout_limit || abs($x - $x0) > $span || abs($y - $y0) > $span} {
        lappend groups $group
        set group {}
      }
    }
    if {![llength $group]} {
      set origin [list $x $y]
    }
    lappend group $iterm
  }
  lappend groups $group
}

proc port_clear_tree {synchronizer name} {
  set block [ord::get_db_block]

  set stages {}
  foreach inst [$block getInsts] {
    if {[string match $synchronizer.settled* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 1} {
    error "place: [llength $stages] second stages of $synchronizer"
  }

  # The test bypass after the second stage drives the domain's reset tree
  set reset_net ""
  set most 0
  foreach iterm [[[[lindex $stages 0] findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [output_iterm [$iterm getInst]]
    if {[$output getNet] eq "NULL"} continue
    set count [llength [lindex [tree_leaves [$output getNet] 0] 0]]
    if {$count > $most} {
      set most $count
      set reset_net [$output getNet]
    }
  }
  if {$reset_net eq ""} {
    error "place: no reset tree behind $synchronizer"
  }

  lassign [tree_leaves $reset_net 0] leaves cells
  set leaf_inversions [dict create]
  foreach leaf $leaves {
    dict set leaf_inversions [lindex $leaf 0] [lindex $leaf 1]
  }

  set clears {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set register [port_register $bterm]
    if {$register eq ""} continue
    foreach pin {RESET_B SET_B} {
      set iterm [$register findITerm $pin]
      if {$iterm eq "NULL" || ![dict exists $leaf_inversions $iterm]} continue
      if {[dict get $leaf_inversions $iterm] % 2} {
        error "place: [$register getName]/$pin takes the reset of $synchronizer inverted"
      }
      if {$iterm ni $clears} {
        lappend clears $iterm
      }
    }
  }
  if {![llength $clears]} {
    error "place: no port register takes the reset of $synchronizer"
  }

  set left {}
  foreach iterm $clears {
    lappend left [$iterm getNet]
    $iterm disconnect
  }
  prune_buffers [lsort -unique $left]

  # A buffer among each group of nearby registers, and a trunk of strong
  # buffers from the synchronizer to them that repair leaves as built, since
  # it strings small buffers along a long net
  set leaf_master [[ord::get_db] findMaster [lindex $::port_clear_cells 0]]
  set tops {}
  set index 0
  foreach group [local_groups $clears $::port_clear_reach] {
    set buffer [odb::dbInst_create $block $leaf_master ${name}_leaf$index]
    set output [odb::dbNet_create $block ${name}_leaf${index}_net]
    [$buffer findITerm X] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $output
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tops [$buffer findITerm A]
    incr index
  }

  set trunk_master [[ord::get_db] findMaster [lindex $::port_clear_cells 1]]
  set root [odb::dbInst_create $block $trunk_master ${name}_root]
  set net [odb::dbNet_create $block ${name}_net]
  [$root findITerm A] connect $reset_net
  [$root findITerm X] connect $net
  set bypass [driver_inst $reset_net]
  $root setLocation {*}[$bypass getLocation]
  $root setPlacementStatus PLACED

  set buffers [position_tree $net $tops $name [lrepeat 2 [lindex $::port_clear_cells 1]]]
  foreach trunk [list $net {*}$::tree_nets] {
    $trunk setDoNotTouch 1
    [driver_inst $trunk] setDoNotTouch 1
  }
  puts "place: $name reaches the clears of [llength $clears] port registers through $index buffers at the registers\
    and [expr {$buffers + 1}] on the trunk"
}

port_clear_tree u_core_reset core_port_reset
port_clear_tree u_ring_reset ring_port_reset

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
