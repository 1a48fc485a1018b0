# ============================================================================
# cts.tcl
# Clock trees, SRAM clock pins, repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/checks.tcl

open_stage_corners gate_place
read_constraints

set_dont_use $repair_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The SRAM clock pins wait off the tree while it is built, then branch off
# at its root. A tree of their own would be balanced with the registers.
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: [$inst getName] has no clock on $sram_clock_pin"
  }
  dict set sram_clock_nets $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clock_nets] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The layout may hold some clock gates where the gate stage put them, on
# their registers, while the tree is built
set held_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  foreach pattern $tree_held_gates {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held_gates $inst
      break
    }
  }
}
if {[llength $tree_held_gates]} {
  puts "cts: [llength $held_gates] clock gates held in place while the tree is built"
}

estimate_parasitics -placement

clock_tree_synthesis \
  -sink_clustering_size $tree_cluster_size \
  -max_skew $tree_max_skew \
  -max_slew $tree_max_slew

foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# The layout may hold the root of the register tree at the clock pin, on a
# cell of its choice. Where the pin stands far from the centre of the
# registers, the builder can leave the root far down the die, on a small
# cell behind a long wire that the port's own driver takes.
if {$tree_root_cell ne ""} {
  set root_pins [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $root_pins] != 1} {
    error "cts: the clock port drives [llength $root_pins] pins, not the root of one tree"
  }
  set root_cell [[lindex $root_pins 0] getInst]
  set pin_box [[$block findBTerm clk] getBBox]
  set root_master [[ord::get_db] findMaster $tree_root_cell]
  $root_cell swapMaster $root_master
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$root_master getWidth] / 2}]
  set root_y [expr {[[$block getCoreArea] yMax] - [$root_master getHeight]}]
  $root_cell setLocation $root_x $root_y
  $root_cell setPlacementStatus PLACED
  puts "cts: tree root [$root_cell getName] on $tree_root_cell at the clock pin"
}

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------

# Each facing pair of SRAMs takes its clock from the root of the register
# tree through two buffers: one beside the root drives the wire to the
# pair's channel, and one between the two clock pins drives both. The SRAMs
# are then clocked ahead of every register by about the depth of the tree.
# Their data and address inputs hold 0.38 to 0.48 ns past the clock at the
# fast corner, over twice what a flip-flop takes from clock to output, and
# the lead meets most of that without delay cells. The read paths gain the
# lead and the write paths into the SRAMs lose it.

proc sram_instance {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "cts: no SRAM in $wrapper"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: [$inst getName] drives no net"
}

proc input_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Buffer of a branch, from one net to another at a point in database units
proc branch_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] $name]
  set output [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# The SRAMs are clocked by the clock port itself, whose one load is now the
# root cell of the register tree
set port_net [[$block findBTerm clk] getNet]
dict for {inst name} $sram_clock_nets {
  if {$name ne [$port_net getName]} {
    error "cts: [$inst getName] is clocked by $name, not by the clock port"
  }
}
set root_loads [input_loads $port_net]
if {[llength $root_loads] != 1} {
  error "cts: the clock port drives [llength $root_loads] pins, not the root of one tree"
}
set root_cell [[lindex $root_loads 0] getInst]
set root_net [output_net $root_cell]
lassign [$root_cell getLocation] root_x root_y

foreach {column pair upper lower} $sram_pairs {
  set pins [lmap wrapper [list $upper $lower] { [sram_instance $wrapper] findITerm $sram_clock_pin }]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set leaf_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set leaf_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  set trunk [branch_buffer clkbuf_sram_${column}_${pair}_root $root_net $root_x $root_y]

  # A long branch is split halfway down, beside the root's column, so that
  # no buffer drives more wire than the layout's reach
  if {abs($leaf_x - $root_x) + abs($leaf_y - $root_y) > [dbu $sram_branch_reach]} {
    set trunk [branch_buffer clkbuf_sram_${column}_${pair}_middle $trunk $root_x [expr {($root_y + $leaf_y) / 2}]]
  }
  set leaf [branch_buffer clkbuf_sram_${column}_${pair} $trunk $leaf_x $leaf_y]
  foreach pin $pins {
    $pin connect $leaf
  }
}
if {[llength [input_loads $root_net]] > $fanout_limit} {
  error "cts: the root net [$root_net getName] drives over $fanout_limit pins"
}

# The builder can leave a small clock as one level of leaf buffers on the
# port itself, more than the fanout limit allows (ring_clk at a skew bound of
# 0.20 ns). The leaves are then split west to east among buffers at their
# centres, as few as the limit allows.
foreach clock_port {clk ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set loads [input_loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set keyed [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]
  set groups [expr {([llength $keyed] + $fanout_limit - 1) / $fanout_limit}]
  set master [[ord::get_db] findMaster $tree_port_cell]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] \
      [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
    set buffer [odb::dbInst_create $block $master clkbuf_port_${clock_port}_$group]
    set output [odb::dbNet_create $block clknet_port_${clock_port}_$group]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: $clock_port drove [llength $loads] pins, now $groups of $tree_port_cell"
}

# Every SRAM must arrive at least the lead ahead of its earliest read
# register at both corners
estimate_parasitics -placement

dict for {inst name} $sram_clock_nets {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [input_loads [$iterm getNet]] {
      if {[[[$load getInst] getMaster] isSequential]} {
        lappend registers [get_pins "[[$load getInst] getName]/CLK"]
      }
    }
  }
  if {![llength $registers]} {
    error "cts: [$inst getName] has no read register"
  }
  set words {}
  foreach corner {slow fast} {
    set sram [rise_arrival [get_pins [$inst getName]/$sram_clock_pin] clk $corner]
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers { rise_arrival $pin clk $corner }]]
    if {$sram > $earliest - $sram_clock_lead} {
      error "cts: [$inst getName] arrives at [format %.3f $sram] ns at $corner, not $sram_clock_lead ns ahead of its read registers from [format %.3f $earliest] ns"
    }
    lappend words [format "%.3f ns ahead of %.3f ns at %s" [expr {$earliest - $sram}] $earliest $corner]
  }
  puts "cts: [$inst getName] [join $words {, }]"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

read_constraints_on_tree
set_sram_hold_uncertainty

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

# Hold waits for the global routes. On placement estimates the SRAM inputs
# read up to 0.2 ns shorter than extracted, and cells added for them here
# were not needed in the routed block.
# The nets from each reset pin to its synchronizer keep the buffers that the
# placed stage gave them. Repair after the tree resizes and strings small
# buffers along a net by its load alone, and on the block's rst_n it added
# 0.18 ns to the reset pins' bound.
proc keep_reset_pin_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set kept {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      lappend kept "[$inst getName] ([[$inst getMaster] getName])"
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  puts "cts: $port keeps [llength $kept] buffers to its loads: [join $kept {, }]"
}
foreach port $reset_ports {
  keep_reset_pin_nets $port
}

repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
global_connect

check_placement
check_macros
check_supplies
check_sram_reads
check_spares

save_stage cts

end_stage cts
