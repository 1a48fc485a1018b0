# ============================================================================
# ports.tcl
# Worst setup and hold slack at each data port
# ============================================================================

# One line a port: name, setup slack and hold slack in ns, or "none" where no
# timed path passes. Clock ports are left out.
proc write_port_slacks {path} {
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
  set clock_names [lmap port $clock_ports { get_full_name $port }]
  set out [open $path w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_names} continue
    set figures {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$slack eq "" || abs($slack) > 1e20} {
        lappend figures none
      } else {
        lappend figures [format %.4f $slack]
      }
    }
    puts $out "$name\t[join $figures \t]"
    incr count
  }
  close $out
  puts "port slacks: $count ports in $path"
}
