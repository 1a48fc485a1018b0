# ============================================================================
# read_sdc.tcl
# Hand-off constraints read back on the netlist
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]

set sdc $::env(HANDOFF_SDC)

# Every value must stand in the file: no other file, variable or procedure
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  set bare [regsub -all {\{[^\{\}]*\}} $line ""]
  if {[regexp {^\s*(source|proc|set|namespace|package|eval|if|foreach)\s} $line word]
      || [string first "\$" $bare] >= 0} {
    error "read sdc: $sdc line $number is not a plain constraint: $line"
  }
}

open_handoff_netlist
run_clean "read sdc $sdc" [list read_sdc $sdc]

# The constraints must time the block
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "read sdc: $sdc creates no clock"
}
report_checks -path_delay min_max -format end -group_path_count 2
puts "read sdc: $sdc reads back on $::env(HANDOFF_NETLIST) with $clocks clocks and no message"
