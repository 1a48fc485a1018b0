# ============================================================================
# gate_place.tcl
# Clock gates moved onto the registers they clock
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/checks.tcl

open_stage place
read_constraints

set_dont_use $repair_dont_use
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gates and their loads
# ----------------------------------------------------------------------------

proc is_gate {inst} {
  expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Registers and inner gates on the gated clock of one gate. Placement adds
# no buffer on a clock net, so any other load is an error.
proc gate_loads {gate} {
  set net [[$gate findITerm $::clock_gate_output_pin] getNet]
  if {$net eq "NULL"} {
    error "gate place: [$gate getName] drives no net"
  }
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } else {
      error "gate place: [$gate getName] clocks [$inst getName] ([[$inst getMaster] getName]), which is neither a register nor a gate"
    }
  }
  list $registers $gates
}

set gates [lmap inst [$block getInsts] { if {[is_gate $inst]} { set inst } else continue }]
if {![llength $gates]} {
  error "gate place: no $clock_gate_cell in the design"
}

set loads [dict create]
foreach gate $gates {
  dict set loads $gate [gate_loads $gate]
}

# Inner gates come first, so that a unit gate moves to where its own gates
# will stand
set order {}
set visited [dict create]
proc visit {gate} {
  if {[dict exists $::visited $gate]} return
  dict set ::visited $gate 1
  foreach inner [lindex [dict get $::loads $gate] 1] {
    visit $inner
  }
  lappend ::order $gate
}
foreach gate $gates {
  visit $gate
}

# ----------------------------------------------------------------------------
# Enable paths before the move
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc enable_slack {gate} {
  get_property [get_pins "[$gate getName]/$::clock_gate_enable_pin"] slack_max
}

set slack_before [dict create]
set place_before [dict create]
foreach gate $gates {
  dict set slack_before $gate [enable_slack $gate]
  dict set place_before $gate [centre $gate]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# A gate that clocks registers goes to their centre, with each gate behind
# it counted as one more point. A unit gate that clocks only gates goes to
# the centre of those gates.
proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set target [dict create]
foreach gate $order {
  lassign [dict get $loads $gate] registers inner
  set points [lmap register $registers { centre $register }]
  foreach other $inner {
    lappend points [dict get $target $other]
  }
  if {![llength $points]} {
    error "gate place: [$gate getName] clocks nothing"
  }
  dict set target $gate [mean_point $points]
}

foreach gate $gates {
  lassign [dict get $target $gate] x y
  set master [$gate getMaster]
  $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $gate setPlacementStatus PLACED
}

# Longer enable wires get their drivers sized or buffered
estimate_parasitics -placement
repair_design

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement

proc distance {from to} {
  microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Distance from the centre of what each gate clocks, before and after
set rows {}
set far_before 0
set far_after 0
foreach gate $gates {
  set aim [dict get $target $gate]
  set before [distance [dict get $place_before $gate] $aim]
  set after [distance [centre $gate] $aim]
  if {$before > $gate_far_distance} { incr far_before }
  if {$after > $gate_far_distance} { incr far_after }
  lappend rows [list [$gate getName] [dict get $slack_before $gate] [enable_slack $gate] $before $after]
}

set report [open $build_dir/gate_place.rpt w]
puts $report "Clock gates: [llength $gates], moved onto the centre of what each clocks"
puts $report [format "Gates over %.0f um from that centre: %d before, %d after legalizing" \
  $gate_far_distance $far_before $far_after]
puts $report ""

foreach {title index} {"Worst enable setup slack before the move, slow corner, ns" 1
                       "Worst enable setup slack after the move, slow corner, ns" 2} {
  puts $report $title
  puts $report [format "%-48s %8s %8s %8s %8s" gate before after "um from" "um after"]
  foreach row [lrange [lsort -real -index $index $rows] 0 [expr {$gate_report_count - 1}]] {
    lassign $row name before after moved_from moved_to
    puts $report [format "%-48s %8.3f %8.3f %8.1f %8.1f" $name $before $after $moved_from $moved_to]
  }
  puts $report ""
}
close $report

set worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
puts [format "gate place: %d gates, %d over %.0f um before and %d after, worst enable slack %.3f ns" \
  [llength $gates] $far_before $gate_far_distance $far_after $worst]
if {$worst < 0} {
  error "gate place: an enable path misses setup after the move ([format %.3f $worst] ns)"
}

check_placement
check_macros
check_supplies
check_sram_reads
check_spares

save_stage gate_place

end_stage gate_place
