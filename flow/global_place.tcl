# ============================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

open_stage floorplan
read_constraints

set_dont_use $repair_dont_use

# Every tie load gets its own tie cell here; placement then puts each one
# by its load, and the placed stage shares them again.
repair_tie_fanout [join $tie_high_pin /]
repair_tie_fanout [join $tie_low_pin /]
global_connect

global_placement -timing_driven -density $place_density -random_seed $place_seed

source $flow_dir/checks.tcl
check_supplies -floorplanning

save_stage global_place

end_stage global_place
