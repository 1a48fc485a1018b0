# ============================================================================
# scan.tcl
# Scan flip-flops and chains
# ============================================================================

# Each flip-flop of the netlist and its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Scan pins of the twins
set scan_data_pin   SCD
set scan_enable_pin SCE
set scan_output_pin Q

# Every clock gate opens in scan shift by its test enable
set test_mode_port      test_mode
set clock_gate_test_pin SCE

# Gates that synthesis infers, by name, and the pins by which they merge
set inferred_gate_pattern  {clockgate$_*}
set clock_gate_enable_pin  GATE
set clock_gate_clock_pin   CLK
set clock_gate_output_pin  GCLK

# Chains by clock; chains of one clock share its flip-flops evenly
set scan_chains {
  clk      {0 1 2 3 4 5 6}
  ring_clk {7}
}

# Ports that reach only reset synchronizers. The first stage behind each is
# kept directly ahead of its second stage in a chain.
set scan_asynchronous_inputs {rst_n ring_rst_n}

set scan_buffer_cell sg13g2_buf_2
