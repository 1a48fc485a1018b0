# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/checks.tcl

open_stage global_place
read_constraints

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a net up through buffers, inverters and clock gates to the port or
# register output that drives it
proc source_of {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return [list inst $inst]
  }
  return [list none {}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || ![dict exists $scan_chains $clock]} {
    error "scan stitch: [$inst getName] is clocked by no clock port of a chain"
  }
  dict set flops $inst $clock
}

# Registers and ports in the logic cone ahead of a net
proc cone_sources {net} {
  set sources {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] && [dict size $seen] < 64} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $::flops $inst] || [[$inst getMaster] isBlock]} {
      lappend sources [list inst $inst]
      continue
    }
    foreach iterm [signal_inputs $inst] {
      lappend nets [$iterm getNet]
    }
  }
  return $sources
}

# Data inputs of registers that a net reaches directly or through buffers
proc register_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::flops $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[string match *buf_* $master] || [string match *dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A synchronizer's first stage takes an asynchronous input or a register of
# the other clock, and feeds the data input of one register of its own clock.
# Its second stage rides with it, so that the first stage drives no scan
# input but the second stage's. Logic beside that load is not counted, so a
# register that a handshake loads from the other clock rides with its one
# reader too, as the floorplan check expects.
set second_stage {}
dict for {inst clock} $flops {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  set loads [register_loads $output]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[dict get $flops $load] ne $clock} continue
  foreach source [cone_sources [[$inst findITerm D] getNet]] {
    lassign $source kind name
    if {($kind eq "port" && $name in $scan_asynchronous_inputs) ||
        ($kind eq "inst" && [dict exists $flops $name] && [dict get $flops $name] ne $clock)} {
      dict set second_stage $inst $load
    }
  }
}
set riders [dict values $second_stage]
puts "scan stitch: [dict size $second_stage] synchronizer first stages, each ahead of its second stage"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine over bands of about twice the spacing of the flip-flops,
# southward down the west half of a strip and northward up its east half,
# so that both ends lie at the north edge with the scan pins
proc serpentine {units} {
  set count [llength $units]
  if {$count < 2} {
    return [lmap unit $units { lindex $unit 0 }]
  }
  set xs [lmap unit $units { lindex $unit 1 }]
  set ys [lmap unit $units { lindex $unit 2 }]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {2.0 * sqrt($width * $height / $count)}]
  set top [tcl::mathfunc::max {*}$ys]

  set by_x [lsort -real -index 1 $units]
  set half [expr {$count / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set keyed {}
    foreach unit $part {
      lassign $unit inst x y
      set row [expr {int(($top - $y) / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -real -index 2 $keyed]
    if {$direction eq "down"} {
      set keyed [lsort -integer -index 1 $keyed]
    } else {
      set keyed [lsort -integer -decreasing -index 1 $keyed]
    }
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Chains of one clock take equal strips from west to east
set chains {}
dict for {clock numbers} $scan_chains {
  set units {}
  dict for {inst inst_clock} $flops {
    if {$inst_clock ne $clock || $inst in $riders} continue
    lassign [centre $inst] x y
    lappend units [list $inst $x $y]
  }
  set units [lsort -real -index 1 $units]
  set strips [llength $numbers]
  set total 0
  foreach unit $units {
    incr total [expr {[dict exists $second_stage [lindex $unit 0]] ? 2 : 1}]
  }

  set strip 0
  set filled 0
  set members {}
  foreach unit $units {
    lappend members $unit
    incr filled [expr {[dict exists $second_stage [lindex $unit 0]] ? 2 : 1}]
    if {$strip < $strips - 1 && $filled >= ($strip + 1) * $total / double($strips)} {
      dict set chains [lindex $numbers $strip] [list $clock $members]
      set members {}
      incr strip
    }
  }
  dict set chains [lindex $numbers $strip] [list $clock $members]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Net that an input port drives inside the block, behind its port buffer
proc port_inside_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[llength [signal_inputs $inst]] == 1 && ![dict exists $::flops $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm $::scan_output_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A tie cell whose net has no load left goes, with its net
proc remove_unloaded_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# The scan output takes the last register through a buffer at its pin. A tie
# or buffer that held the port low is taken off it first, and so is a tie
# that only that buffer read.
proc drive_scan_output {name source_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    set used 0
    set inputs {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $old
      foreach input $inputs {
        remove_unloaded_tie $input
      }
    }
  }
  # Brackets stay out of the instance name. With them the timer did not
  # match the escaped name in the extracted SPEF and left both nets of
  # each buffer without parasitics.
  set master [[ord::get_db] findMaster $::scan_buffer_cell]
  set buffer [odb::dbInst_create $block $master "[string map {\[ _ \] {}} $name]_buffer"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMin]}] [expr {[$box yMin]}]
  $buffer setPlacementStatus PLACED
}

set lines [list [format "%-6s %-9s %7s  %-44s %s" chain clock length first last]]

dict for {number entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry clock units
  set order {}
  foreach inst [serpentine $units] {
    lappend order $inst
    if {[dict exists $second_stage $inst]} {
      lappend order [dict get $second_stage $inst]
    }
  }
  if {![llength $order]} {
    error "scan stitch: chain $number has no register"
  }
  set last [lindex $order end]
  if {[dict exists $second_stage $last]} {
    error "scan stitch: chain $number ends on synchronizer stage [$last getName]"
  }

  set previous [port_inside_net "scan_in\[$number\]"]
  foreach inst $order {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [output_net $inst]
  }
  drive_scan_output "scan_out\[$number\]" $previous

  lappend lines [format "%-6d %-9s %7d  %-44s %s" $number $clock [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
}

set report [open $build_dir/scan_chains.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Every scan flip-flop has its scan input now
dict for {inst clock} $flops {
  if {[[$inst findITerm $scan_data_pin] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is in no chain"
  }
}

global_connect
check_supplies -floorplanning
check_constraints

save_stage scan
write_verilog $build_dir/scan.v

end_stage scan
