# ============================================================================
# abstract.tcl
# Abstract LEF and supply netlist of the routed block
# ============================================================================

set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

set block  [ord::get_db_block]
set design [$block getName]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------------

# Fill has no function and stays out, as in the netlist without supplies
write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_FILL_CELLS) $::env(HANDOFF_PG_NETLIST)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool's abstract gives the pins with their antenna figures. Its
# obstructions follow the wiring and merge the TopMetal1 straps into one
# blockage, so they are replaced by the whole outline on each signal layer.
set raw $::env(HANDOFF_LEF).raw
write_abstract_lef $raw

set file [open $raw]
set text [read $file]
close $file

set start [string first "\n  OBS\n" $text]
set end   [string first "\nEND $design\n" $text]
if {$start < 0 || $end < $start} {
  error "abstract: no obstruction section in $raw"
}

set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($microns)}] [expr {[$die yMin] / double($microns)}] \
  [expr {[$die xMax] / double($microns)}] [expr {[$die yMax] / double($microns)}]]

set obstructions "\n  OBS\n"
foreach layer $::env(HANDOFF_OBS_LAYERS) {
  append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "  END"

set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
puts -nonewline $file $obstructions
puts -nonewline $file [string range $text $end end]
close $file
file delete $raw

puts "abstract: $::env(HANDOFF_LEF), obstructions on $::env(HANDOFF_OBS_LAYERS) over $outline"
