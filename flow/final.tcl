# ============================================================================
# final.tcl
# Final database, DEF and netlist after the repair round
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
source $flow_dir/checks.tcl

open_stage_corners eco
read_constraints_on_tree

global_connect

check_placement
check_macros
check_supplies
check_sram_reads
check_spares

save_stage final

# The netlist for integration leaves out fill, which has no function
write_verilog -remove_cells $fill_cells $build_dir/final.v

end_stage final
