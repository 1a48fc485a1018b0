# ============================================================================
# scan_swap.tcl
# Flip-flops swapped for their scan twins
# ============================================================================

# Sourced by the floorplan, with the scan settings read

set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
  if {$twin eq "NULL"} {
    error "scan swap: no library cell [dict get $scan_twins $name]"
  }

  # The twin takes every connection of the flip-flop, then its name
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${inst_name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set twin_iterm [$scan_inst findITerm $pin]
    if {$twin_iterm eq "NULL"} {
      error "scan swap: $name pin $pin has no match on its twin"
    }
    $twin_iterm connect $net
  }
  [$scan_inst findITerm $scan_enable_pin] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

if {!$swapped} {
  error "scan swap: no flip-flop found"
}
puts "scan swap: $swapped flip-flops"
