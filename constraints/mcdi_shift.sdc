# ============================================================================
# mcdi_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds scan enable high, which selects the scan input of every
# flip-flop.
set_case_analysis 1 [get_ports scan_en]

# Test mode is high throughout shift. It opens every clock gate and takes
# both resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Both resets are held released throughout shift. Past its synchronizer
# rst_n also reaches the ring node's synchronizer of the core reset, a
# crossing whose bound of one core period the pin's shift budget of 10 ns
# alone exceeds.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source [file join [file dirname [info script]] mcdi_shared.sdc]

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set_port_budget $core_edge 10.0 {tile_* line_* out_* xbus_in_* xbus_out_*}
set_port_budget $core_edge 10.0 {scan_en test_mode}
set_port_budget $core_edge 10.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget $core_edge 10.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

set_port_budget $core_edge 10.0 {rst_n}

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------

set_port_budget $ring_edge 10.0 {ring_in_* ring_out_*}
set_port_budget $ring_edge 10.0 {scan_in[7] scan_out[7]}
set_port_budget $ring_edge 10.0 {ring_rst_n}
