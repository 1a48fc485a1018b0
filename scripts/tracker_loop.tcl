# ============================================================================
# tracker_loop.tcl
# Worst path of the peak tracker loop at the slow corner
# ============================================================================

source [file join [file dirname [info script]] layout.tcl]

set_thread_count $::env(CHECK_THREADS)

open_layout slow
puts "corner:      slow, 1.08 V and 125 C, setup"

# A tighter clock than the constraints', to see this check fail
if {[info exists ::env(TRACKER_PERIOD)] && $::env(TRACKER_PERIOD) ne ""} {
  create_clock -name clk -period $::env(TRACKER_PERIOD) [get_ports clk]
  if {$::clock_tree} {
    set_propagated_clock [get_clocks clk]
  }
  puts "clk period:  $::env(TRACKER_PERIOD) ns, given for this run in place of the constraints' period"
}

# ----------------------------------------------------------------------------
# Loop registers
# ----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc registers_named {pattern} {
  set found {}
  dict for {name cell} $::registers {
    if {[string match $pattern $name]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "tracker loop: no register matches $pattern"
  }
  return $found
}

# The tracker forms its two samples from the read register of a spectrum
# SRAM, and every comparison ends in its entries.
set read_registers {}
foreach sram {spec_ram0 spec_ram1} {
  set found [registers_named $sram.rdata*]
  puts [format "%-34s %4d registers" "read register of $sram" [llength $found]]
  lappend read_registers {*}$found
}

set entries {}
foreach field {valid value x y} {
  set found [registers_named u_peak_tracker.entry_$field*]
  puts [format "%-34s %4d registers" "tracker entries, $field" [llength $found]]
  lappend entries {*}$found
}
set entry_inputs [lmap cell $entries { get_pins [get_full_name $cell]/D }]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# Samples into the entries, and the entries back into themselves. Every
# entry input must end a path of each kind, timed as a single-cycle setup
# check within clk with no exception on it. A multicycle path shows as a
# required time, less the capture clock's latency, beyond one period. A path
# object lasts only until the next search, so its figures are read at once.
proc worst_path {label from to} {
  set period [get_property [get_clocks clk] period]
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count [llength $to] \
    -endpoint_path_count 1]
  if {[llength $paths] != [llength $to]} {
    error "tracker loop: [llength $paths] of the [llength $to] entry inputs end a timed path $label"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {![string is double -strict $slack]} {
      error "tracker loop: slack '$slack' of the path $label to $end is no number"
    }
    set start_clock [get_name [get_property $path startpoint_clock]]
    set end_clock   [get_name [get_property $path endpoint_clock]]
    if {$start_clock ne "clk" || $end_clock ne "clk"} {
      error "tracker loop: the path $label to $end runs from clock $start_clock to $end_clock, not within clk"
    }
    set capture [expr {[sta::time_sta_ui [$path data_required_time]] - [sta::time_sta_ui [$path target_clk_delay]]}]
    if {[$path is_path_delay] || $capture > 1.5 * $period} {
      error "tracker loop: the path $label to $end is under a timing exception"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  lassign $worst slack start end
  puts [format "%-34s %8.3f ns   %s -> %s" $label $slack $start $end]
  return $slack
}

puts ""
puts [format "%-34s %11s   %s" path slack "start -> end"]
set feed_slack [worst_path "read register to entries" $read_registers $entry_inputs]
set loop_slack [worst_path "entries to entries" $entries $entry_inputs]

if {$feed_slack <= $loop_slack} {
  set worst_slack $feed_slack
  set worst_from $read_registers
} else {
  set worst_slack $loop_slack
  set worst_from $entries
}

puts ""
report_checks -from $worst_from -to $entry_inputs -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

puts "Worst endpoints from the read registers"
report_checks -from $read_registers -to $entry_inputs -path_delay max -group_path_count 8 \
  -endpoint_path_count 1 -format end -digits 3

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The specification asks for positive slack, so zero fails
if {$worst_slack <= 0} {
  puts "tracker-loop: FAIL, worst slack [format %.3f $worst_slack] ns on the $::layout_stage layout, not above zero"
  exit 1
}
puts "tracker-loop: PASS, worst slack [format %.3f $worst_slack] ns on the $::layout_stage layout, parasitics $::parasitics"
