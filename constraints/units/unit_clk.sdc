# ============================================================================
# unit_clk.sdc
# Core clock alone, for a unit synthesized apart
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.692 [get_ports clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Unit ports
# ----------------------------------------------------------------------------

# Every port of a unit meets a register of the block or of another unit. At
# no delay a path through a port gets the whole period, which is as much as it
# can have in the block, so no logic of the unit is left untimed.
set_input_delay  0.0 -clock clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock clk [all_outputs]
