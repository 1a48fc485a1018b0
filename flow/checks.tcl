# ============================================================================
# checks.tcl
# Checks that stop a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    # The database calls fixed LOCKED
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "macro check: [join $faults {; }]"
  }
  puts "macro check: [expr {[llength $boxes] / 5}] macros placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a net, and each supply net is one connected grid
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supply check: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supply check: every supply pin connected, VDD and VSS grids whole"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# No unconstrained endpoint, unclocked register, missing port delay or
# combinational loop
# The spare flip-flops have their clock pins tied low and are the only
# unclocked registers allowed
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  set expected [lmap inst [spare_flops] { string cat [$inst getName] /CLK }]
  set listed 0
  set faults {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[llength $expected] && [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} continue
    if {$line in $expected} {
      incr listed
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    puts $report
    error "constraint check: check_setup found faults"
  }
  if {$listed != [llength $expected]} {
    error "constraint check: $listed of [llength $expected] spare clock pins reported unclocked"
  }
  if {$listed} {
    puts "constraint check: check_setup clean but for the $listed spare flip-flops' clock pins"
  } else {
    puts "constraint check: check_setup clean"
  }
}

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------

# Every SRAM output that is read drives the data pin of one register and
# nothing else
proc check_sram_reads {} {
  set faults {}
  set straight 0
  foreach net [sram_read_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[llength $loads] == 1 && [$master isSequential] && [[$load getMTerm] getName] eq "D"} {
      incr straight
    } else {
      set names [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      lappend faults "[$net getName] reaches [join $names {, }]"
    }
  }
  if {!$straight} {
    lappend faults "no SRAM output is read"
  }
  if {[llength $faults]} {
    error "SRAM read check: [llength $faults] faults, such as [lrange $faults 0 2]"
  }
  puts "SRAM read check: $straight SRAM outputs, each straight into its read register"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Every island holds its cells, every spare input is on a tie-low net of
# its island, and every spare output and free tie drives a net of its own
# with no load. Each revision cell has the tie of the other value against
# its right side, and drives the bit while its spare tie drives a net of its
# own.
proc check_spares {} {
  foreach {variable settings} {spare_island spares tie_fanout place} {
    if {![info exists ::$variable]} {
      uplevel #0 [list source $::flow_dir/settings/$settings.tcl]
    }
  }
  set block [ord::get_db_block]
  set faults {}
  set islands [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_} $name -> prefix]} continue
    incr cells
    dict lappend islands $prefix [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$pin has no net"
      } elseif {[$iterm isInputSignal]} {
        if {[net_driver_master $net] ne $::spare_tie_low || ![string match ${prefix}_tielo_* [$net getName]]} {
          lappend faults "$pin is not on a tie-low net of its island"
        }
      } elseif {[$net getName] ne "${name}_[[$iterm getMTerm] getName]" && [$net getName] ne "${name}_net"} {
        lappend faults "$pin drives [$net getName], not a net of its own"
      } elseif {![string match *_tielo_* $name] && [net_loads $net]} {
        lappend faults "$pin drives [net_loads $net] loads"
      } elseif {[string match *_tielo_* $name] && [net_loads $net] > $::tie_fanout} {
        lappend faults "$pin drives [net_loads $net] loads"
      }
    }
  }
  set island_masters {}
  foreach {master count} $::spare_island {
    lappend island_masters {*}[lrepeat $count $master]
  }
  set free [dict create]
  foreach net [$block getNets] {
    if {[regexp {^(spare_\d+)_(tielo|tiehi)_\d+_net$} [$net getName] -> prefix level] && ![net_loads $net]} {
      dict incr free $prefix,$level
    }
  }
  dict for {prefix masters} $islands {
    foreach level {tielo tiehi} {
      if {![dict exists $free $prefix,$level]} {
        dict set free $prefix,$level 0
      }
    }
    if {[dict get $free $prefix,tielo] != $::spare_free_ties || [dict get $free $prefix,tiehi] != $::spare_free_ties} {
      lappend faults "$prefix keeps [dict get $free $prefix,tielo] free tielo and [dict get $free $prefix,tiehi] free tiehi"
    }
    set gates [lsort [lmap master $masters { if {$master in [list $::spare_tie_low $::spare_tie_high]} continue; set master }]]
    if {$gates ne [lsort $island_masters]} {
      lappend faults "$prefix holds [llength $gates] spare gates, not those of an island"
    }
  }

  set pairs 0
  for {set bit 0} {$bit < $::revision_bits} {incr bit} {
    set spare [$block findInst spare_revision_$bit]
    set inst NULL
    foreach level {low high} {
      set found [$block findInst "u_reg_file.g_revision\[$bit\].u_tie.g_$level.u_cell"]
      if {$found ne "NULL"} {
        set inst $found
      }
    }
    if {$inst eq "NULL" || $spare eq "NULL"} {
      lappend faults "revision bit $bit has no cell or no spare tie"
      continue
    }
    set box [$inst getBBox]
    set spare_box [$spare getBBox]
    if {[$spare_box xMin] != [$box xMax] || [$spare_box yMin] != [$box yMin]
        || [[$inst getMaster] getName] eq [[$spare getMaster] getName]} {
      lappend faults "spare_revision_$bit is not the other tie against its revision cell"
    }
    set bit_net [[output_pin_of $inst] getNet]
    if {$bit_net eq "NULL" || ![net_loads $bit_net]} {
      lappend faults "revision bit $bit is read by nothing"
    }
    set spare_net [[output_pin_of $spare] getNet]
    if {$spare_net eq "NULL" || [$spare_net getName] ne "spare_revision_${bit}_net" || [net_loads $spare_net]} {
      lappend faults "spare_revision_$bit does not drive a net of its own"
    }
    incr pairs
  }

  if {[llength $faults]} {
    error "spare check: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
  }
  puts "spare check: [dict size $islands] islands of $cells cells and $pairs revision pairs, every pin on its net"
}

proc output_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
