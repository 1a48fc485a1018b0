# ============================================================================
# metal_paths.tcl
# Slack of the paths that a metal-only edit touches
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(METAL_PATHS_MODE)
open_stage_corners final
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC_FUNC)
} else {
  read_sdc $::env(SDC_SHIFT)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Nets that the edit routed, from the stage's report
set nets {}
set channel [open $::env(METAL_PATHS_NETS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^route: (\S+) } $line -> name]} {
    lappend nets $name
  }
}
close $channel
if {![llength $nets]} {
  error "metal paths: no routed nets in $::env(METAL_PATHS_NETS)"
}

proc slack_through {pin kind corner} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
  if {![llength $paths]} {
    return untimed
  }
  format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]
}

# Worst paths through each net's driver: setup at the slow corner, hold at
# both corners. A tie drives a constant, which no path starts from.
set block [ord::get_db_block]
set report [open $::env(METAL_PATHS_REPORT) w]
puts $report [format "%-58s %-6s %9s %9s %9s" "Net (release $::env(METAL_PATHS_RELEASE))" mode "setup" "hold slow" "hold fast"]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report [format "%-58s %-6s %9s %9s %9s" $name $mode absent - -]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq ""} {
    error "metal paths: $name has no driver"
  }
  if {[string match sg13g2_tie* $master]} {
    puts $report [format "%-58s %-6s %9s %9s %9s" $name $mode constant - -]
    continue
  }
  puts $report [format "%-58s %-6s %9s %9s %9s" $name $mode [slack_through $driver max slow] \
    [slack_through $driver min slow] [slack_through $driver min fast]]
}
puts $report [format "%-58s %-6s %9.3f %9.3f %9.3f" "Whole block" $mode [worst_slack -max -corner slow] \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
close $report

end_stage final_report
