# ============================================================================
# check_mode.tcl
# Constraint check of the stitched netlist in one mode
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

open_stage scan
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

check_constraints

end_stage check_mode
