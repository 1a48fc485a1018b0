# ============================================================================
# path_groups.tcl
# Setup slack of every timed endpoint of one stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl

set stage  $::env(PATHS_STAGE)
set output $::env(PATHS_OUTPUT)

open_stage_corners $stage

# Ideal clocks before the tree, propagated from it on
if {$stage in {floorplan global_place scan spares place}} {
  read_constraints
} else {
  read_constraints_on_tree
}

# Wires of global routing where the stage has them, else of placement
if {$stage in {global_route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  get_name $clock
}

set path_ends [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1000]

set channel [open $output.next w]
puts $channel "# stage $stage, slow corner, setup and recovery, one row an endpoint"
puts $channel [join {slack check startpoint endpoint start_clock end_clock} "\t"]
foreach path_end $path_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set check setup
  if {[regexp {/(RESET_B|SET_B)$} $end]} {
    set check recovery
  }
  puts $channel [join [list [format %.3f [get_property $path_end slack]] $check $start $end \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]] "\t"]
}
close $channel
file rename -force $output.next $output

puts "path groups: [llength $path_ends] endpoints of $stage written to $output"

end_stage path_groups
