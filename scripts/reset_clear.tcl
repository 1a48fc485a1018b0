# ============================================================================
# reset_clear.tcl
# Reset clear through port registers to the pins
# ============================================================================

set build_dir $::env(BUILD_DIR)
set def       $build_dir/final.def
set spef      $::env(RESET_CLEAR_SPEF)
puts "layout:      final, $def"

foreach file [list $def $spef] {
  if {![file exists $file]} {
    puts "reset-clear: FAIL, no $file"
    exit 1
  }
}

set_thread_count $::env(CHECK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_def $def
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

puts "parasitics:  $spef"
puts "corner:      slow, 1.08 V and 125 C, 5% OCV from the constraints"
puts "constraints: $::env(SDC_FUNC)"

# A tighter core clock than the constraints', to see this check fail
if {[info exists ::env(RESET_CLEAR_PERIOD)] && $::env(RESET_CLEAR_PERIOD) ne ""} {
  create_clock -name clk -period $::env(RESET_CLEAR_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
  puts "clk period:  $::env(RESET_CLEAR_PERIOD) ns, given for this run in place of the constraints' period"
}

# The timer leaves the arcs from an asynchronous clear or preset to the
# register output out unless told, and then no path runs through a clear.
# The check's own test turns them off to see it fail on that.
set arcs [expr {![info exists ::env(RESET_CLEAR_ARCS)] || $::env(RESET_CLEAR_ARCS) ne "off"}]
sta::set_preset_clr_arcs_enabled $arcs
puts "clear arcs:  [expr {$arcs ? {timed} : {left out for this run}}]"

# ----------------------------------------------------------------------------
# Synchronizer outputs
# ----------------------------------------------------------------------------

# The second stage of each reset synchronizer drives its domain's clears
set block [ord::get_db_block]
set synchronizers {}
foreach {domain pattern} {clk u_core_reset.settled* ring_clk u_ring_reset.settled*} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers [$inst getName]
    }
  }
  if {[llength $registers] != 1} {
    puts "reset-clear: FAIL, [llength $registers] registers match $pattern, not one"
    exit 1
  }
  dict set synchronizers $domain [get_cells [lindex $registers 0]]
  puts [format "%-12s %s" "$domain reset:" [lindex $registers 0]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The register behind an output port, through its port buffer and any other
# cell that passes one signal on (buffers, inverters, delay cells), or an
# empty string for a port that no register drives so
proc port_register {bterm} {
  set net [$bterm getNet]
  while {[set inst [driver_inst $net]] ne ""} {
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Asynchronous clear or preset pin of a register, driven by logic, not by a
# tie cell
proc clear_pin {inst} {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && ![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        return "[$inst getName]/$name"
      }
    }
  }
  return ""
}

set cleared {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  incr ports
  set register [port_register $bterm]
  if {$register eq ""} continue
  set pin [clear_pin $register]
  if {$pin eq ""} continue
  dict set cleared [$bterm getName] $pin
}
puts "ports:       $ports outputs, [dict size $cleared] driven by a register with a clear"
if {![dict size $cleared]} {
  puts "reset-clear: FAIL, no output port is driven by a register with a clear"
  exit 1
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Each path starts at a synchronizer, passes the clear of the port register
# and ends at the pin under the port's own output delay. A path object lasts
# only until the next search, so its figures are read at once.
set rows {}
set faults {}
set worst ""
foreach port [lsort -dictionary [dict keys $cleared]] {
  set pin [dict get $cleared $port]
  set found ""
  dict for {domain synchronizer} $synchronizers {
    set paths [find_timing_paths -from $synchronizer -through [get_pins $pin] -to [get_ports $port] \
      -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      lappend faults "$port: slack '$slack' is no number"
      continue
    }
    set arrival  [sta::time_sta_ui [$path data_arrival_time]]
    set required [sta::time_sta_ui [$path data_required_time]]
    set found [list $port $domain $pin $arrival $required $slack]
  }
  if {$found eq ""} {
    lappend faults "$port: no timed path from a synchronizer through $pin"
    continue
  }
  lappend rows $found
  if {$worst eq "" || [lindex $found 5] < [lindex $worst 5]} {
    set worst $found
  }
}

# Any other pin that a synchronizer reaches, such as a scan output that one
# drives at the end of its chain, is timed the same way
dict for {domain synchronizer} $synchronizers {
  foreach path [find_timing_paths -from $synchronizer -to [all_outputs] -path_delay max \
                  -group_path_count [llength [all_outputs]] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set port [get_full_name [get_property $path endpoint]]
    if {[dict exists $cleared $port]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      lappend faults "$port: slack '$slack' is no number"
      continue
    }
    set row [list $port $domain "other path" [sta::time_sta_ui [$path data_arrival_time]] \
      [sta::time_sta_ui [$path data_required_time]] $slack]
    lappend rows $row
    dict set cleared $port "other path"
    if {$worst eq "" || $slack < [lindex $worst 5]} {
      set worst $row
    }
  }
}

# Ports of one interface share a row: its worst port and the count
proc interface_of {port} {
  regsub {\[[0-9]+\]$} $port {} name
  regsub {_(valid|ready|data|first)$} $name {} name
  return $name
}

set groups {}
foreach row $rows {
  set group [interface_of [lindex $row 0]]
  if {![dict exists $groups $group] || [lindex $row 5] < [lindex [dict get $groups $group] 5]} {
    dict set groups $group $row
  }
  dict incr counts $group
}

puts ""
puts "Worst port of each interface, from the synchronizer through the clear to the pin"
puts [format "  %-10s %-9s %5s  %-22s %9s %9s %9s  %s" interface clock ports port arrival required slack "clear pin"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] port domain pin arrival required slack
  puts [format "  %-10s %-9s %5d  %-22s %9.3f %9.3f %9.3f  %s" $group $domain [dict get $counts $group] \
    $port $arrival $required $slack $pin]
}

set logic [lsort -dictionary [lmap row $rows { expr {[lindex $row 2] eq "other path" ? [lindex $row 0] : [continue]} }]]
if {[llength $logic]} {
  puts ""
  puts "Ports that a synchronizer reaches by another path: [join $logic {, }]"
}

if {$worst ne ""} {
  lassign $worst port domain pin
  puts ""
  set through [expr {$pin eq "other path" ? {} : [list -through [get_pins $pin]]}]
  report_checks -from [dict get $synchronizers $domain] {*}$through -to [get_ports $port] \
    -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
  puts "FAULT: $fault"
}
set failing [llength [lmap row $rows { expr {[lindex $row 5] < 0 ? $row : [continue]} }]]
if {[llength $faults] || $failing} {
  puts "reset-clear: FAIL, $failing of [dict size $cleared] ports miss their budget, [llength $faults] faults"
  exit 1
}
puts [format "reset-clear: PASS, %d ports, worst slack %.3f ns at %s" [dict size $cleared] [lindex $worst 5] [lindex $worst 0]]
