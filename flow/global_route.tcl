# ============================================================================
# global_route.tcl
# Global routing, timing on its wires, antenna diodes, fill
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl

open_stage_corners cts
read_constraints_on_tree
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

global_route -congestion_report_file $build_dir/global_route_congestion.rpt

estimate_parasitics -global_routing

foreach corner {slow fast} {
  puts [format "global route: %s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------

global_route -start_incremental

set_sram_hold_uncertainty
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement

global_route -end_incremental

estimate_parasitics -global_routing

foreach corner {slow fast} {
  puts [format "global route, repaired: %s setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_diode_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
puts "global route: [check_antennas] antenna violations left for the detailed router"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, where it routes clean
filler_placement $fill_cells
global_connect

check_placement
check_macros
check_supplies
check_sram_reads
check_spares

save_stage global_route

end_stage global_route
