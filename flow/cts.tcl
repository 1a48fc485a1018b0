# ============================================================================
# cts.tcl
# Clock trees, SRAM clock pins, repair at both corners
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/checks.tcl

open_stage_corners place
read_constraints

set_dont_use $repair_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The SRAM clock pins wait off the tree while it is built, then join the
# register tree ahead of their read registers. A macro tree of their own
# would be balanced apart from those registers.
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

estimate_parasitics -placement

clock_tree_synthesis \
  -sink_clustering_size $tree_cluster_size \
  -max_skew $tree_max_skew \
  -max_slew $tree_max_slew

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock nets from a register's clock pin up to the SRAM's own clock net, each
# with the cell that drives it: a tree buffer or inverter, or a clock gate
proc clock_path {register root_name} {
  set path {}
  set net [[$register findITerm CLK] getNet]
  while {[$net getName] ne $root_name} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "cts: the clock of [$register getName] does not come from $root_name"
    }
    set cell [$driver getInst]
    lappend path [list $net $cell]
    set input NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      error "cts: no clock input on [$cell getName]"
    }
    set net $input
  }
  lappend path [list $net NULL]
  return [lreverse $path]
}

# Nets of a register's clock path that carry the SRAM's own clock: from the
# root down to the first clock gate, with an even count of inverters
proc ungated_nets {path} {
  set nets {}
  set inversions 0
  foreach step $path {
    lassign $step net cell
    if {$cell ne "NULL"} {
      set master [[$cell getMaster] getName]
      if {$master eq $::clock_gate_cell} break
      if {[string match *inv* $master]} {
        incr inversions
      }
    }
    if {$inversions % 2 == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_pin {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [get_ports [[lindex [$net getBTerms] 0] getName]]
  }
  get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Each SRAM joins the latest net that still carries its own clock on the way
# to its read registers and has room within the fanout limit, such that its
# pin arrives the lead ahead of the earliest of those registers at both
# corners. Nets are tried from the latest down, each timed at the pin.
estimate_parasitics -placement

dict for {inst root_name} $sram_clock_nets {
  set candidates {}
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || ![[[$load getInst] getMaster] isSequential]} continue
      set register [$load getInst]
      lappend registers [get_pins "[$register getName]/CLK"]
      foreach net [ungated_nets [clock_path $register $root_name]] {
        if {$net ni $candidates} {
          lappend candidates $net
        }
      }
    }
  }
  if {![llength $registers]} {
    error "cts: [$inst getName] has no read register"
  }
  foreach corner {slow fast} {
    set earliest($corner) [tcl::mathfunc::min {*}[lmap pin $registers { rise_arrival $pin clk $corner }]]
  }

  set ranked {}
  foreach net $candidates {
    if {[load_count $net] < $fanout_limit} {
      lappend ranked [list $net [rise_arrival [driver_pin $net] clk slow]]
    }
  }
  set pin [$inst findITerm $sram_clock_pin]
  set sram_pin [get_pins [$inst getName]/$sram_clock_pin]
  set chosen NULL
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set net [lindex $entry 0]
    $pin connect $net
    estimate_parasitics -placement
    set fits 1
    foreach corner {slow fast} {
      set arrival($corner) [rise_arrival $sram_pin clk $corner]
      if {$arrival($corner) > $earliest($corner) - $sram_clock_lead} {
        set fits 0
      }
    }
    if {$fits} {
      set chosen $net
      break
    }
    $pin disconnect
  }
  if {$chosen eq "NULL"} {
    error "cts: no clock net with room brings [$inst getName] ahead of its read registers"
  }
  puts [format "cts: %s on %s, at %.3f ns (slow) and %.3f ns (fast), its read registers from %.3f and %.3f ns" \
    [$inst getName] [$chosen getName] $arrival(slow) $arrival(fast) $earliest(slow) $earliest(fast)]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

read_constraints_on_tree
set_sram_hold_uncertainty

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect

check_placement
check_macros
check_supplies
check_sram_reads

save_stage cts

end_stage cts
