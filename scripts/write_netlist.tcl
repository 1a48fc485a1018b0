# ============================================================================
# write_netlist.tcl
# Netlist of a layout for simulation
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
