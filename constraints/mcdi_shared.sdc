# ============================================================================
# mcdi_shared.sdc
# Drivers, loads, derates and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports xbus_out_*]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The two clocks are asynchronous, and every crossing passes a two-flop
# synchronizer or the register handshake. Each direction keeps a bound of
# one core period in place of a timed relation.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The ring side's request and its held address and data reach clk under the
# same bound.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A synchronizer samples at any phase of the other clock, so a crossing into
# ring_clk has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The same holds for a crossing into clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers, once the clock
# tree is built, and from the clock edge before it.
source /opt/signoff/sdc.tcl

proc set_port_budget {edge delay patterns} {
  set inputs  {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $delay $inputs
    set_input_delay {*}$edge -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $delay $outputs
    set_output_delay {*}$edge -min 0.0 $outputs
  }
}
