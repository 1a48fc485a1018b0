# ============================================================================
# common.tcl
# Settings that every stage shares
# ============================================================================

# Signal routing layers. TopMetal1 carries the supply straps and TopMetal2
# belongs to the chip, so signals stay on Metal1 to Metal5.
set signal_layer_bottom Metal2
set signal_layer_top    Metal5

# Kit cells
set sram_master     RM_IHPSG13_1P_512x64_c2_bm_bist
set clock_gate_cell sg13g2_slgcp_1
set tie_high_pin    {sg13g2_tiehi L_HI}
set tie_low_pin     {sg13g2_tielo L_LO}

# Liberty's fanout limit, which binds clock and scan enable nets too
set fanout_limit 8

# Outline, SRAM places, bands, pins and grid of the layout being built
if {![info exists ::env(LAYOUT)] || $::env(LAYOUT) eq ""} {
  error "settings: LAYOUT names no layout"
}
set layout_settings [file join [file dirname [file normalize [info script]]] .. layouts $::env(LAYOUT).tcl]
if {![file exists $layout_settings]} {
  error "settings: no layout $::env(LAYOUT) in [file dirname $layout_settings]"
}
source $layout_settings
