# ============================================================================
# common.tcl
# Libraries, constraints and saving for every stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

set_thread_count $::env(FLOW_THREADS)

source $flow_dir/settings/common.tcl

# Repair options that belong to the tool that runs the flow
set hold_repair_options {}
if {[info exists ::env(REPAIR_OPTIONS)] && $::env(REPAIR_OPTIONS) ne ""} {
  source $::env(REPAIR_OPTIONS)
}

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

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, in one session. The clock pin slew is bounded at the
# typical corner, which a session of its own reads.
proc open_stage_corners {name {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set kind [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_${kind}_LIB)
    read_liberty -corner $corner $::env(SRAM_${kind}_LIB)
  }
  read_db $::build_dir/$name.odb
}

# Functional mode at the slow corner, with the platform's wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Once the tree is built, the port budgets count from its mean arrival.
# Scan enable is then left free, so that hold repair also covers the scan
# paths of shift mode; sign-off holds it at each mode's value. Shift runs at
# 40 ns, so the scan enable has no setup relation at the core period here.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Hold margin at the SRAM inputs for repair, set as uncertainty on their
# clock pins (settings of the tree stage)
proc set_sram_hold_uncertainty {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_uncertainty -hold $::sram_hold_uncertainty [get_pins [$inst getName]/$::sram_clock_pin]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising-edge arrival at a pin, midway between early and late
proc rise_arrival {pin clock corner} {
  set text ""
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# ----------------------------------------------------------------------------
# SRAM reads
# ----------------------------------------------------------------------------

# Nets from SRAM outputs that something reads. Each goes straight to its read
# register, so repair is kept off them.
proc sram_read_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend nets [$iterm getNet]
          break
        }
      }
    }
  }
  return $nets
}

proc hold_sram_reads {} {
  set_dont_touch [lmap net [sram_read_nets] { get_nets [$net getName] }]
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
