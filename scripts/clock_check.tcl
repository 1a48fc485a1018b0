# ============================================================================
# clock_check.tcl
# Utilization, clock trees and SRAM clock arrivals
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set_thread_count $::env(CHECK_THREADS)

set corners {slow fast}
open_layout $corners

# Before the tree the clock nets are timed as they stand, unbuffered
if {!$::clock_tree} {
  set_propagated_clock [all_clocks]
  puts "note:        no clock tree in this layout, so its clock nets are timed unbuffered"
}

set block [ord::get_db_block]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard-cell and SRAM area over core area. Fill and decap cells hold no
# logic and are left out.
set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]] &&
            ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || $cells == 0 || $macros == 0} {
  error "clock check: no core, cell or SRAM in the layout"
}

puts ""
puts "Utilization"
puts [format "  %-22s %12d" "standard cells" $cells]
puts [format "  %-22s %12.0f um2" "standard-cell area" $cell_area]
puts [format "  %-22s %12d" SRAMs $macros]
puts [format "  %-22s %12.0f um2" "SRAM area" $macro_area]
puts [format "  %-22s %12.0f um2" "core area" $core_area]
puts [format "  %-22s %12.4f" utilization [expr {($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin, midway between its early and late values
proc clock_arrival {pin clock corner} {
  set text ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "clock check: no rising arrival of $clock at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the rising-edge registers of a clock; SRAM pins and clock
# gates are no registers here
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match *lgcp* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "clock check: no register on clock $clock"
  }
  return $pins
}

# The timer's worst setup skew between a launching and a capturing clock
# pin, with its uncertainty taken off. A clock gate's enable path counts
# as one of these.
proc path_skew {clock corner} {
  set text ""
  with_output_to_variable text [list report_clock_skew -setup -scenes $corner -digits 4]
  set sections [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end]
  foreach section $sections {
    if {[lindex [split $section \n] 0] ne $clock} continue
    if {[regexp {(-?[0-9.]+) clock uncertainty} $section -> uncertainty] &&
        [regexp {(-?[0-9.]+) setup skew} $section -> skew]} {
      return [expr {$skew - $uncertainty}]
    }
  }
  error "clock check: no setup skew of $clock in corner $corner in the timer's report:\n$text"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

puts ""
puts "Clock trees: rising arrival at register clock pins in ns, midway between early and late"
puts [format "  %-9s %-6s %6s %9s %9s %9s %9s %10s" clock corner pins earliest mean latest spread "path skew"]
foreach clock {clk ring_clk} {
  set pins [register_clock_pins $clock]
  foreach corner $corners {
    set arrivals [lsort -real [lmap pin $pins { clock_arrival $pin $clock $corner }]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts [format "  %-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f %10.3f" $clock $corner [llength $pins] \
      $earliest $mean $latest [expr {$latest - $earliest}] [path_skew $clock $corner]]
  }
}
puts "  spread is latest less earliest. Path skew is the timer's worst setup skew between"
puts "  a launching and a capturing clock pin less uncertainty, clock gate enables included."

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM sits in its wrapper with its read register beside it, and is
# clocked no later than the earliest bit of that register.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

puts ""
puts "SRAM clock pins against their read registers: rising arrival in ns"
puts [format "  %-22s %-6s %5s %9s %9s %9s %9s" SRAM corner bits A_CLK earliest latest lead]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
foreach inst [lsort $srams] {
  set wrapper [regsub {\.u_macro$} $inst ""]
  set read_pins {}
  foreach cell [get_cells -quiet $wrapper.rdata*] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend read_pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  if {![llength $read_pins]} {
    fault "$inst has no read register"
    continue
  }
  foreach corner $corners {
    set sram [clock_arrival [get_pins $inst/A_CLK] clk $corner]
    set arrivals [lsort -real [lmap pin $read_pins { clock_arrival $pin clk $corner }]]
    set lead [expr {[lindex $arrivals 0] - $sram}]
    puts [format "  %-22s %-6s %5d %9.3f %9.3f %9.3f %9.3f" $inst $corner [llength $read_pins] $sram \
      [lindex $arrivals 0] [lindex $arrivals end] $lead]
    if {$lead < 0} {
      fault "$inst is clocked [format %.3f [expr {-$lead}]] ns after its earliest read register bit at the $corner corner"
    }
  }
}
if {$macros != 8} {
  fault "$macros SRAMs in the layout, not 8"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $faults]} {
  puts "clock-check: FAIL, [llength $faults] faults on the $::layout_stage layout"
  exit 1
}
puts "clock-check: PASS on the $::layout_stage layout, parasitics $::parasitics"
