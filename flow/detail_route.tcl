# ============================================================================
# detail_route.tcl
# Detailed routing on the global routes
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl

open_stage_corners global_route
read_constraints_on_tree

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top \
  -output_drc $build_dir/route_drc.rpt

# The router's own check, afresh over the finished wires
detailed_route -check_only -output_drc $build_dir/route_check.rpt
set channel [open $build_dir/route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "detail route: $violations router violations, $antennas antenna violations"

global_connect
check_placement
check_supplies
check_sram_reads
check_spares

save_stage route

end_stage detail_route
