# ============================================================================
# gate_test_enable.tcl
# Test enable of every clock gate on test_mode
# ============================================================================

# Sourced by the floorplan, with the scan settings read. Gates that synthesis
# inferred come with their test enable tied low, and each one must open in
# scan shift as the RTL's own gates do.

set block [ord::get_db_block]

set test_net [$block findNet $test_mode_port]
if {$test_net eq "NULL"} {
  error "gate test enable: no $test_mode_port net"
}

proc tie_low_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::tie_low_pin 0]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set gates 0
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  set pin [$inst findITerm $clock_gate_test_pin]
  set net [$pin getNet]
  if {$net eq $test_net} continue
  if {$net eq "NULL" || [tie_low_driver $net] eq "NULL"} {
    set source [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    error "gate test enable: [$inst getName] takes its test enable from $source"
  }
  $pin disconnect
  $pin connect $test_net
  dict set ties $net 1
  incr moved
}

# Tie cells that served only test enables go
set removed 0
foreach net [dict keys $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [tie_low_driver $net]
    odb::dbNet_destroy $net
    incr removed
  }
}

if {!$gates} {
  error "gate test enable: no $clock_gate_cell found"
}
puts "gate test enable: $gates clock gates, $moved moved from a tie to $test_mode_port, $removed tie cells removed"
