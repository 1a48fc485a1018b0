# ============================================================================
# common.tcl
# Libraries, constraints and saving for every stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/settings/common.tcl

# ----------------------------------------------------------------------------
# Opening a design
# ----------------------------------------------------------------------------

proc read_timing_libraries {} {
  read_liberty $::env(STDCELL_SLOW_LIB)
  read_liberty $::env(SRAM_SLOW_LIB)
}

proc open_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_timing_libraries
  read_verilog $netlist
  link_design $::design
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
  read_timing_libraries
}

# Functional mode at the slow corner, with the platform's wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Saving a stage
# ----------------------------------------------------------------------------

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# The tool that runs the flow may close each stage with checks of its own
proc end_stage {name} {
  if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    set ::stage $name
    uplevel #0 [list source $::env(STAGE_HOOK)]
  }
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns_value} {
  expr {round($microns_value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
