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
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraint check: check_setup found faults"
  }
  puts "constraint check: check_setup clean"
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
