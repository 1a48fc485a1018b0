# ============================================================================
# gate_merge.tcl
# One inferred clock gate for each enable
# ============================================================================

# Sourced by the floorplan after the test enables are moved. Synthesis
# splits every enable into gates of at most eight registers, the fanout
# limit, and each gate then hangs on the free-running tree. Gates that share
# their enable and their clock are merged here into the first of them, so the
# tree builder puts a gated subtree behind one gate and the other gates and
# their share of the free-running tree go.

set block [ord::get_db_block]

proc gate_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "gate merge: [$inst getName] has nothing on $pin"
  }
  return $net
}

# Inferred gates by enable and clock
set groups [dict create]
set inferred 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  if {![string match $inferred_gate_pattern [$inst getName]]} continue
  incr inferred
  set key [list [[gate_net $inst $clock_gate_enable_pin] getName] [[gate_net $inst $clock_gate_clock_pin] getName] \
               [[gate_net $inst $clock_gate_test_pin] getName]]
  dict lappend groups $key $inst
}
if {!$inferred} {
  error "gate merge: no inferred gate matches $inferred_gate_pattern"
}

# Loads of the merged gates
set merged 0
dict for {key insts} $groups {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  set kept_net [gate_net [lindex $insts 0] $clock_gate_output_pin]
  foreach inst [lrange $insts 1 end] {
    set net [gate_net $inst $clock_gate_output_pin]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $kept_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr merged
  }
}
puts "gate merge: $inferred inferred clock gates, [dict size $groups] enables, $merged merged away"
