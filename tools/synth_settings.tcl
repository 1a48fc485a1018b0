# ============================================================================
# synth_settings.tcl
# Libraries and rules shared by every synthesis run
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units
read_liberty $env(STDCELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)

# The technology LEF gives real wires in place of the wire load model
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
read_lef $env(SRAM_LEF)

set_dont_use $env(SYNTH_DONT_USE)

# The library bars its clock gate from free use. The RTL instantiates it,
# and clock gating infers more.
unset_dont_use $env(SYNTH_CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the layout and the equivalence checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Linked design
# ----------------------------------------------------------------------------

# Clock gates are instantiated in their wrapper and are kept as written,
# also where an enable is constant.
proc instantiated_clock_gates {} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set clock_gates {}
  foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq $::env(SYNTH_CLOCK_GATE_CELL)} {
      lappend clock_gates $cell
    }
  }
  return $clock_gates
}

# Inferred gates leave their test enable to the floorplan, which ties it to
# test_mode. The hints let the equivalence check pair the gated registers.
proc set_block_clock_gating {} {
  if {$::env(SYNTH_CLOCK_GATING) eq "0"} {
    return 0
  }
  lassign $::env(SYNTH_CLOCK_GATE_BITS) least_bits most_bits
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits $least_bits -max_bits $most_bits
  return 1
}
