# ============================================================================
# netlist.tcl
# Opening the hand-off netlist for timing
# ============================================================================

proc open_handoff_netlist {} {
  set_thread_count $::env(HANDOFF_THREADS)
  foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
  }
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(DESIGN)
}

# Runs a command and fails on any warning or error that it reports
proc run_clean {label command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "$label: $message"
  }
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if {[llength $faults]} {
    error "$label: [llength $faults] messages, first [lindex $faults 0]"
  }
}
