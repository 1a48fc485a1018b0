# ============================================================================
# tree_trial.tcl
# Clock tree rebuilt on a copy of a placed database
# ============================================================================

# Run by make tree-trial. Settings are those of the flow's tree stage, and
# the build's own databases are never written.
foreach name {PLACE_DB SDC OUT_DEF} {
  if {![info exists ::env($name)]} {
    puts stderr "tree_trial: $name is not set"
    exit 1
  }
}

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set_thread_count 4

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# SRAM clock pins off the tree, as in the flow
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
  }
}

# Optional gate moves, then legalization
if {[info exists ::env(GATE_MOVES)]} {
  source $::env(GATE_MOVES)
  detailed_placement
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -max_slew 0.18
write_def $::env(OUT_DEF)
