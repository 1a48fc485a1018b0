# ============================================================================
# eco_final_report.tcl
# Routed block after the functional ECO, with its spare cells
# ============================================================================

# The sections of the block's final report, with two checks that know the
# spare flip-flops: they are held with every input tied low, so they have
# no clock and stand outside the scan enable tree.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/checks.tcl
source $flow_dir/reporting.tcl

open_stage_corners final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

set block [ord::get_db_block]

# Spare flip-flops, each with every input on a tie-low cell
proc spare_flops {} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc check_spare_flop_ties {} {
  set faults {}
  foreach inst [spare_flops] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[[$other getInst] getMaster] getName]
          }
        }
      }
      if {$driver ne $::spare_tie_low} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "[llength [spare_flops]] spare flip-flops, [llength $faults] inputs not tied low"
  if {[llength $faults]} {
    report_fault "spare flip-flop inputs not tied low: [join [lrange $faults 0 9] {, }]"
  }
}

# check_setup finds nothing but the spare flip-flops' clock pins
proc check_constraints_with_spares {} {
  with_output_to_variable report { check_setup -verbose }
  set expected [lmap inst [spare_flops] { string cat [$inst getName] /CLK }]
  set unexpected {}
  set listed {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} continue
    if {[lsearch -exact $expected $line] >= 0} {
      lappend listed $line
    } else {
      lappend unexpected $line
    }
  }
  if {[llength $unexpected]} {
    puts $report
    error "constraint check: check_setup found faults beyond the spare flip-flops"
  }
  if {[llength $listed] != [llength $expected]} {
    error "constraint check: [llength $listed] of [llength $expected] spare clock pins reported unclocked"
  }
  puts "constraint check: check_setup clean but for the [llength $listed] spare flip-flops' clock pins"
}

# Scan enable tree over the chained flip-flops; the spares' enables are tied
proc report_scan_enable_without_spares {} {
  section "Scan enable tree" {
    set nets [list [list [[$::block findBTerm scan_en] getNet] 0]]
    set count 0
    set widest 0
    set deepest 0
    set leaves 0
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      incr count
      set deepest [expr {max($deepest, $depth)}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf_* $master] || [string match *inv_* $master] || [string match *dlygate* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq $::scan_enable_pin} {
          incr leaves
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set flops 0
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] in [dict values $::scan_twins] && ![string match spare_* [$inst getName]]} {
        incr flops
      }
    }
    puts [format "nets %d, depth %d cells, largest fanout %d, scan enable pins %d of %d chained scan flip-flops" \
      $count $deepest $widest $leaves $flops]
    if {$widest > $::fanout_limit || $leaves != $flops} {
      report_fault "scan enable tree: largest fanout $widest, $leaves of $flops scan flip-flops reached"
    }
    check_spare_flop_ties
  }
}

# Each revision cell has the tie of the other value against its right side
proc check_revision_pairs {} {
  set pairs 0
  set faults {}
  foreach inst [$::block getInsts] {
    if {![string match $::revision_cells_pattern [$inst getName]]} continue
    regexp {g_revision\[(\d+)\]} [regsub -all {\\} [$inst getName] {}] -> bit
    set spare [$::block findInst spare_revision_$bit]
    if {$spare eq "NULL"} {
      lappend faults "bit $bit has no spare tie"
      continue
    }
    set box [$inst getBBox]
    set spare_box [$spare getBBox]
    set master [[$inst getMaster] getName]
    set spare_master [[$spare getMaster] getName]
    if {[$spare_box xMin] != [$box xMax] || [$spare_box yMin] != [$box yMin] || $master eq $spare_master} {
      lappend faults "bit $bit: $spare_master not against $master"
      continue
    }
    incr pairs
  }
  puts "$pairs revision cells with the tie of the other value against them"
  if {$pairs != 16 || [llength $faults]} {
    report_fault "revision pairs: $pairs of 16 ([join $faults {; }])"
  }
}

start_report $build_dir/final_report.rpt

section "Size" {
  report_size
}

section "Routing" {
  report_routing
}

report_clock_section
report_sram_clock_section
report_timing_section
report_scan_enable_without_spares
report_gate_test_section

section "Checks" {
  check_revision_pairs
  check_sram_reads
  check_constraints_with_spares
}

finish_report

end_stage final_report
