# ============================================================================
# reporting.tcl
# Report sections shared by the tree and routed reports
# ============================================================================

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------

proc start_report {file} {
  set ::report_file $file
  set ::report_faults {}
  file delete -force $file
}

proc section {title body} {
  set rule [string repeat - 76]
  set text ""
  with_output_to_variable text [list uplevel #0 $body]
  set channel [open $::report_file a]
  puts $channel "$rule\n$title\n$rule\n\n$text"
  close $channel
  puts "$rule\n$title\n$rule\n\n$text"
}

proc report_fault {text} {
  lappend ::report_faults $text
  puts "FAIL $text"
}

# The report is written in full before a fault stops the stage
proc finish_report {} {
  if {[llength $::report_faults]} {
    error "report: [llength $::report_faults] faults: [join $::report_faults {; }]"
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Clock pins of the rising-edge registers of a clock; SRAMs and clock gates
# are no sinks of the tree
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::clock_gate_cell} continue
    lappend pins $pin
  }
  return $pins
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] [lindex $sorted end] $mean
}

# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

# Insertion delay and skew over the registers of each clock at each corner
proc report_clock_section {} {
  section "Clock trees (register clock pins, rising edge, mid arrival)" {
    puts [format "%-9s %-6s %7s %9s %9s %9s %9s" clock corner pins earliest latest mean skew]
    foreach clock {clk ring_clk} {
      set pins [register_clock_pins $clock]
      foreach corner {slow fast} {
        set arrivals [lmap pin $pins { rise_arrival $pin $clock $corner }]
        lassign [statistics $arrivals] earliest latest mean
        puts [format "%-9s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $pins] \
          $earliest $latest $mean [expr {$latest - $earliest}]]
        set ::tree_figures($clock,$corner) [list $earliest $latest $mean]
      }
    }
    puts ""
    puts "Skew between registers joined by a path, as the timer reads it, with"
    puts "uncertainty and reconvergence; clock gate enables count as paths here."
    puts ""
    report_clock_skew -scenes slow -digits 3
    report_clock_skew -hold -scenes fast -digits 3
  }
}

# Each SRAM is clocked no later than the earliest of its read registers
proc report_sram_clock_section {} {
  section "SRAM clock pins against their read registers" {
    puts [format "%-22s %-6s %9s %9s %9s %9s" SRAM corner sram earliest latest lead]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set registers {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            lappend registers [get_pins "[[$load getInst] getName]/CLK"]
          }
        }
      }
      if {![llength $registers]} {
        report_fault "$name has no read register"
        continue
      }
      foreach corner {slow fast} {
        set sram [rise_arrival [get_pins $name/$::sram_clock_pin] clk $corner]
        lassign [statistics [lmap pin $registers { rise_arrival $pin clk $corner }]] earliest latest
        set lead [expr {$earliest - $sram}]
        puts [format "%-22s %-6s %9.3f %9.3f %9.3f %9.3f %s" $name $corner $sram $earliest $latest $lead \
          [expr {$lead >= 0 ? "" : "LATE"}]]
        if {$lead < 0} {
          report_fault "$name is clocked [format %.3f [expr {-$lead}]] ns after its earliest read register at $corner"
        }
      }
    }
  }
}

proc report_timing_section {} {
  section "Worst slack, setup at slow and hold at fast" {
    foreach corner {slow fast} {
      puts [format "%-5s setup %8.3f   hold %8.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts ""
    report_check_types -scenes slow -max_delay -recovery -clock_gating_setup -format slack_only
    report_check_types -scenes fast -min_delay -removal -clock_gating_hold -format slack_only
  }

  section "Setup endpoints, slow corner" {
    report_checks -path_delay max -scenes slow -group_path_count $::report_path_count -format end -digits 3
  }

  section "Hold endpoints, fast corner" {
    report_checks -path_delay min -scenes fast -group_path_count $::report_path_count -format end -digits 3
  }

  section "Worst setup path, slow corner" {
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  }

  section "Worst hold path, fast corner" {
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
  }

  section "SRAM read paths, slow corner" {
    report_checks -path_delay max -scenes slow -from [get_cells *.u_macro] -group_path_count 4 -format end -digits 3
    report_checks -path_delay max -scenes slow -from [get_cells *.u_macro] -digits 3
  }

  section "SRAM inputs, hold at the fast corner" {
    report_checks -path_delay min -scenes fast -to [get_cells *.u_macro] -group_path_count 4 -format end -digits 3
  }

  foreach {unit pattern} $::report_units {
    section "Paths into $unit ($pattern), slow corner" [list apply {{pattern} {
      report_checks -path_delay max -scenes slow -to [get_cells $pattern] -group_path_count 4 -format end -digits 3
      report_checks -path_delay max -scenes slow -to [get_cells $pattern] -fields {slew cap fanout} -digits 3
    }} $pattern]
  }

  section "Slew, capacitance and fanout limits" {
    foreach corner {slow fast} {
      puts "$corner corner:"
      report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -digits 3
    }
  }
}

# The scan enable reaches every scan flip-flop through a tree of buffers
# within the fanout limit
proc report_scan_enable_section {} {
  section "Scan enable tree" {
    set block [ord::get_db_block]
    set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
    set count 0
    set widest 0
    set deepest 0
    set leaves 0
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      incr count
      set deepest [expr {max($deepest, $depth)}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf_* $master] || [string match *inv_* $master] || [string match *dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq $::scan_enable_pin} {
          incr leaves
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    # Spare flip-flops have their scan enable tied low
    set flops 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in [dict values $::scan_twins] && ![regexp {^spare_\d+_} [$inst getName]]} {
        incr flops
      }
    }
    puts [format "nets %d, depth %d cells, largest fanout %d, scan enable pins %d of %d chained scan flip-flops" \
      $count $deepest $widest $leaves $flops]
    if {$widest > $::fanout_limit || $leaves != $flops} {
      report_fault "scan enable tree: largest fanout $widest, $leaves of $flops scan flip-flops reached"
    }
  }
}

# Cells by kind, with fill left out of the cell count and utilization
proc report_size {} {
  set block [ord::get_db_block]
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind SRAMs
    } elseif {$name in $::fill_cells} {
      set kind fill
    } elseif {$name eq $::antenna_diode_cell} {
      set kind "antenna diodes"
    } elseif {$name eq $::clock_gate_cell} {
      set kind "clock gates"
    } elseif {[$master isSequential]} {
      set kind flip-flops
    } elseif {[string match sg13g2_tie* $name]} {
      set kind "tie cells"
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set kind "clock tree cells"
    } elseif {[string match *buf_* $name] || [string match *dlygate* $name]} {
      set kind "other buffers"
    } else {
      set kind "logic cells"
    }
    dict incr counts $kind
    dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0
  set cell_area 0.0
  foreach kind [lsort [dict keys $counts]] {
    puts [format "%-20s %8d %14.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ni {fill SRAMs}} {
      incr cells [dict get $counts $kind]
      set cell_area [expr {$cell_area + [dict get $areas $kind]}]
    }
  }
  puts ""
  puts [format "die                  %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
  puts [format "core                 %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
  puts [format "standard cells       %d, without fill" $cells]
  puts [format "standard-cell area   %.0f um2" $cell_area]
  puts [format "utilization          %.4f, cells and SRAMs over the core" \
    [expr {($cell_area + [dict get $areas SRAMs]) / $core_area}]]
}

# Routed length of the signal nets, vias and layers as the router counts them
proc report_routing {} {
  set length 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    incr length [$wire getLength]
  }
  puts [format "routed signal nets   %d" $nets]
  puts [format "routed wire length   %.0f um" [microns $length]]
  puts ""
  report_wire_length -summary
  puts ""
  puts "antenna violations   [check_antennas]"
}

# Every clock gate opens in scan shift: its test enable comes from the test
# mode port through buffers and pairs of inverters alone
proc report_gate_test_section {} {
  section "Clock gate test enables" {
    set block [ord::get_db_block]
    set gates 0
    set faults {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::clock_gate_cell} continue
      incr gates
      set net [[$inst findITerm $::clock_gate_test_pin] getNet]
      set source ""
      set inversions 0
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
          set source [[lindex [$net getBTerms] 0] getName]
          break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *inv_* $master]} {
          incr inversions
        } elseif {![string match *buf_* $master] && ![string match *dlygate* $master]} {
          set source [[$driver getInst] getName]
          break
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      if {$source ne $::test_mode_port || $inversions % 2} {
        lappend faults "[$inst getName] from [expr {$source eq "" ? "nothing" : $source}], $inversions inversions"
      }
    }
    puts "$gates clock gates, [expr {$gates - [llength $faults]}] with the test enable on $::test_mode_port"
    if {!$gates || [llength $faults]} {
      report_fault "clock gate test enables: [llength $faults] of $gates not on $::test_mode_port, such as [lrange $faults 0 2]"
    }
  }
}

# Slew at the register clock pins at the typical corner, against the bound
# of the tree settings
proc report_clock_slew_section {} {
  section "Clock pin slew, typical corner" {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [concat [register_clock_pins clk] [register_clock_pins ring_clk]]
    foreach pin $pins {
      set slew [get_property $pin slew_max_rise]
      if {$slew > $::clock_pin_slew_typical} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%d register clock pins, worst rising slew %.3f ns at %s, %d over %.3f ns" \
      [llength $pins] $worst $worst_pin $over $::clock_pin_slew_typical]
    if {$over} {
      report_fault "clock pin slew: $over register clock pins over $::clock_pin_slew_typical ns at the typical corner"
    }
  }
}
