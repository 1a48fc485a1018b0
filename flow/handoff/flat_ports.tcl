# ============================================================================
# flat_ports.tcl
# Port slack of the flat routed block at one corner
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] ports.tcl]

open_handoff_netlist
read_spef $::env(HANDOFF_SPEF)

# Every net with a load must carry parasitics. Only the tie cells and SRAM
# outputs that nothing reads may stand without.
set text ""
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat ports: unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  error "flat ports: [llength $loaded] loaded nets without parasitics in $::env(HANDOFF_SPEF), first [lindex $loaded 0]"
}
puts "flat ports: [lindex [regexp -inline {Found \d+ unannotated} $text] 0] drivers, none with a load"

read_sdc $::env(HANDOFF_PORT_SDC)
write_port_slacks $::env(HANDOFF_SLACKS)
