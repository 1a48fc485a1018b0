# ============================================================================
# place.tcl
# Port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/checks.tcl

open_stage scan
read_constraints

set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Ports and ties
# ----------------------------------------------------------------------------

# SRAM outputs stay straight wires into their read registers
hold_sram_reads

buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The test controls stand under case analysis, which port buffering passes
# over, so each gets its buffer here.
foreach port {scan_en test_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell $port_buffer_cell \
    -buffer_name ${port}_input -net_name ${port}_buffered
}

estimate_parasitics -placement

share_tie_cells [join $tie_high_pin /] -max_fanout $tie_fanout
share_tie_cells [join $tie_low_pin /] -max_fanout $tie_fanout

# ----------------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------------

# Nets of the test controls are buffered too, so scan enable gets a tree
repair_design -case_ports

repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
global_connect

check_placement
check_macros
check_supplies
check_sram_reads

save_stage place

end_stage place
