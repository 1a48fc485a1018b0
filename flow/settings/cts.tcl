# ============================================================================
# cts.tcl
# Clock tree and post-tree repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock gate placement
# ----------------------------------------------------------------------------

# Distance from the centre of a gate's registers that counts as far, and
# the enable paths listed before and after the move
set gate_far_distance 150
set gate_report_count 10

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Leaf clusters within the kit's fanout limit
set tree_cluster_size $fanout_limit

# The slew aimed at register clock pins at the slow corner. The bound on
# clock pins holds at the typical corner, where an aim of 0.30 ns read up to
# 0.19 ns and one of 0.20 ns up to 0.157 ns. At 0.18 ns it read 0.118 ns on
# the netlist of release 1.4, though 0.151 ns on six pins of the baseline's.
# An aim of 0.16 ns gave two more levels, 0.18 ns more insertion delay and
# 640 more hold cells. The skew bound on the whole tree stands in each
# layout's settings.
set tree_max_slew 0.18
set clock_pin_slew_typical 0.15

# SRAM clock pin, taken off the tree while it is built and then driven from
# its root, and the least lead on the earliest read register at both corners
set sram_clock_pin    A_CLK
set sram_clock_lead   0.03
set sram_clock_buffer sg13g2_buf_16

# Buffer at a clock pin whose port the builder left over the fanout limit
set tree_port_cell sg13g2_buf_8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin 0.10
set hold_margin  0.05

# Reset pins, whose nets to the synchronizers repair after the tree leaves
# as the placed stage built them
set reset_ports {rst_n ring_rst_n}

# Hold uncertainty at the SRAM clock pins, in the flow alone: the clock's
# 0.05 ns and 0.1 ns more. The SRAM views are abstracts, so their inputs
# keep more margin than the flip-flops'.
set sram_hold_uncertainty 0.15
