# ============================================================================
# hold_paths.tcl
# Hold cells traced path by path, by class and cause
# ============================================================================

# Run by make hold-paths on a routed build. Timing is that of the flow's
# hold repair: functional constraints on the built tree with the scan enable
# left free, so that the shift paths are timed too, on the final extraction
# at the fast corner. The SRAM inputs keep the clock's own uncertainty.

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/settings/cts.tcl

foreach name {HOLD_PATHS_TSV HOLD_PATHS_REPORT} {
  if {![info exists ::env($name)]} {
    error "hold paths: $name is not set"
  }
}

open_stage_corners final
read_constraints_on_tree

# The build's own extraction where the report stage wrote one, else a new
# one with the same rules
set spef $build_dir/final.spef
if {![file exists $spef]} {
  set spef $::env(HOLD_PATHS_TSV).spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells and the endpoints behind them
# ----------------------------------------------------------------------------

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "hold paths: [$inst getName] has no output"
}

# Endpoint pins reached through chains of hold cells, with the count of
# cells each chain puts in front of it
set endpoints [dict create]
set cell_ends [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr hold_cells
  set stack [list $inst]
  while {[llength $stack]} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[output_iterm $cell] getNet]
    if {$net eq "NULL"} {
      error "hold paths: [$cell getName] drives nothing"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend stack $load
      } else {
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        dict incr endpoints $name
        dict lappend cell_ends [$inst getName] $name
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr endpoints [$bterm getName]
      dict lappend cell_ends [$inst getName] [$bterm getName]
    }
  }
}
if {!$hold_cells} {
  error "hold paths: no hold cell in $build_dir/final.odb"
}

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------

proc endpoint_class {name} {
  if {[string first / $name] < 0} {
    regsub {\[[0-9]+\]$} $name {} bus
    return "output $bus"
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  set pin [file tail $name]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  if {$pin in {SCD SCE}} {
    return "scan input"
  }
  if {[[$inst getMaster] isSequential]} {
    return "data input"
  }
  return "other input"
}

# Early rising or falling arrival of the clock at a register's clock pin
proc clock_arrival {pin corner} {
  set text ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
    error "hold paths: no clock arrival at [get_full_name $pin] in $corner"
  }
  return $early
}

# Instance of a pin name, or nothing for a port
proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  string range $pin_name 0 [expr {$slash - 1}]
}

proc seconds_to_ns {value} {
  expr {$value * 1e9}
}

set rows {}
foreach name [lsort [dict keys $endpoints]] {
  set cells [dict get $endpoints $name]
  if {[string first / $name] < 0} {
    set pin [get_ports $name]
  } else {
    set pin [get_pins $name]
  }
  # A logic input is no endpoint, so the path through it is taken
  set ends [find_timing_paths -path_delay min -group_path_count 1 -corner fast -to $pin]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -corner fast -through $pin]
  }
  if {![llength $ends]} {
    error "hold paths: no hold path ends at $name"
  }
  set end [lindex $ends 0]
  set slack [seconds_to_ns [$end slack]]
  set capture [seconds_to_ns [$end target_clk_arrival]]

  # Delay of the hold cells on this path
  set chain 0.0
  set previous ""
  foreach point [$end points] {
    set arrival [seconds_to_ns [$point arrival]]
    set inst_name [instance_of [get_full_name [$point pin]]]
    if {$previous ne "" && [regexp {^hold[0-9]+$} $inst_name] && [lindex $previous 1] eq $inst_name} {
      set chain [expr {$chain + $arrival - [lindex $previous 0]}]
    }
    set previous [list $arrival $inst_name]
  }

  # Launch: the startpoint's clock pin, or the input port's delay
  set start [$end startpoint]
  set start_name [get_full_name $start]
  if {[string first / $start_name] < 0} {
    set launch [seconds_to_ns [[lindex [$end points] 0] arrival]]
  } else {
    set launch [clock_arrival $start fast]
  }

  set without [expr {$slack - $chain}]
  set spread [expr {$capture - $launch}]
  if {$without >= $hold_margin} {
    set cause "not needed"
  } elseif {$without >= 0} {
    set cause "margin"
  } elseif {$without + $spread >= 0} {
    set cause "clock spread"
  } else {
    set cause "short path"
  }
  lappend rows [list $name [endpoint_class $name] $cells $start_name $slack $chain $without $launch $capture $spread $cause]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set out [open $::env(HOLD_PATHS_TSV) w]
puts $out [join {endpoint class cells startpoint slack_ns chain_ns slack_without_ns launch_ns capture_ns spread_ns cause} \t]
foreach row $rows {
  puts $out [join [lmap value $row { if {[string is double -strict $value] && ![string is integer -strict $value]} { format %.3f $value } else { set value } }] \t]
}
close $out

set totals [dict create]
foreach row $rows {
  lassign $row name class cells start slack chain without launch capture spread cause
  set key [list $class $cause]
  dict incr totals "$key endpoints"
  dict incr totals "$key cells" $cells
  dict lappend totals "$key spread" $spread
  dict lappend totals "$key without" $without
}

# Each cell once, under the endpoint behind it that needs it most
set rank {"short path" 0 "clock spread" 1 "margin" 2 "not needed" 3}
set end_row [dict create]
foreach row $rows {
  dict set end_row [lindex $row 0] $row
}
set cells_by [dict create]
dict for {cell names} $cell_ends {
  set best ""
  foreach name [lsort -unique $names] {
    set row [dict get $end_row $name]
    if {$best eq "" || [dict get $rank [lindex $row 10]] < [dict get $rank [lindex $best 10]]} {
      set best $row
    }
  }
  dict incr cells_by [list [lindex $best 1] [lindex $best 10]]
}

if {[tcl::mathop::+ {*}[dict values $cells_by]] != $hold_cells} {
  error "hold paths: [dict size $cell_ends] of $hold_cells hold cells reach an endpoint"
}

set report [open $::env(HOLD_PATHS_REPORT) w]
puts $report "Hold cells: $hold_cells, before [dict size $endpoints] endpoints"
puts $report "Slack without the cells: the path's hold slack less the delay of its hold cells, fast corner"
puts $report "Spread: capture clock arrival less launch clock arrival"
puts $report ""
puts $report "Each hold cell once, by the endpoint behind it that needs it most"
puts $report [format "%-22s %-13s %6s" class cause cells]
foreach key [lsort [dict keys $cells_by]] {
  puts $report [format "%-22s %-13s %6d" {*}$key [dict get $cells_by $key]]
}
puts $report ""
puts $report "Endpoints, with the cells of every chain that reaches each one"
puts $report [format "%-22s %-13s %9s %6s %12s %12s" class cause endpoints cells "mean spread" "mean without"]
set keys [lsort -unique [lmap row $rows { list [lindex $row 1] [lindex $row 10] }]]
foreach key $keys {
  set spreads [dict get $totals "$key spread"]
  set withouts [dict get $totals "$key without"]
  puts $report [format "%-22s %-13s %9d %6d %12.3f %12.3f" {*}$key \
    [dict get $totals "$key endpoints"] [dict get $totals "$key cells"] \
    [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}] \
    [expr {[tcl::mathop::+ {*}$withouts] / [llength $withouts]}]]
}
close $report
puts "hold paths: $hold_cells hold cells before [dict size $endpoints] endpoints"
