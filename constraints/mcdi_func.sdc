# ============================================================================
# mcdi_func.sdc
# Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 7.692 [get_ports clk]
create_clock -name ring_clk -period 20.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation, so only the data inputs of the
# flip-flops are timed.
set_case_analysis 0 [get_ports scan_en]

# The reset bypass and the forced opening of the clock gates are off in
# functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mcdi_shared.sdc]

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

# Frame-store streams, north edge
set_port_budget $core_edge 3.9 {tile_* line_*}

# Output stream to the rate converter, south edge
set_port_budget $core_edge 3.5 {out_*}

# Through-bus, west in and east out
set_port_budget $core_edge 4.3 {xbus_in_* xbus_out_*}

# Test ports of chains 0 to 6
set_port_budget $core_edge 3.9 {scan_en test_mode}
set_port_budget $core_edge 3.9 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget $core_edge 3.9 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

# Register ring, north edge
set_port_budget $ring_edge 8.0 {ring_in_* ring_out_*}

# Test ports of chain 7
set_port_budget $ring_edge 3.9 {scan_in[7] scan_out[7]}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_port_budget $core_edge 3.9 {rst_n}
set_port_budget $ring_edge 3.9 {ring_rst_n}

# Both resets are asynchronous to their clocks and enter only through the
# first stage of the reset synchronizers. The path from each pin to that
# stage keeps a bound of one core period. The exceptions name the first
# stages, because one drawn from the pins alone also reaches every clear and
# enable through the test bypass, and synthesis then keeps an enable
# multiplexer in place of each clock gate.
set reset_capture [get_cells {u_core_reset.capture* u_ring_reset.capture*}]
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_capture

# A reset pin may change at any phase of its clock, so its path into the
# synchronizer has no hold relation.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_capture
