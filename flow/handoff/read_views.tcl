# ============================================================================
# read_views.tcl
# Abstract and timing model read back on a small top
# ============================================================================

source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] ports.tcl]

set_thread_count $::env(HANDOFF_THREADS)
set design $::env(DESIGN)

foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $::env(HANDOFF_LIBERTY)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "read views: no macro $design in $::env(HANDOFF_LEF)"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# Interfaces by edge, as the floorplan places them
set pin_edges {
  north {tile_* line_* ring_* clk rst_n scan_* test_mode}
  south {out_*}
  west  {xbus_in_*}
  east  {xbus_out_*}
}
set signal_layers $::env(HANDOFF_OBS_LAYERS)
set supply_layer  $::env(HANDOFF_SUPPLY_LAYER)
set chip_layer    $::env(HANDOFF_CHIP_LAYER)

proc planned_edge {name} {
  foreach {edge patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc box_edges {box} {
  set edges {}
  if {[$box xMin] == 0}                 { lappend edges west }
  if {[$box xMax] == $::width}          { lappend edges east }
  if {[$box yMin] == 0}                 { lappend edges south }
  if {[$box yMax] == $::height}         { lappend edges north }
  return $edges
}

set faults {}
set lef_pins {}
set table [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend faults "$name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type [llength $boxes]]
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] - [$box yMin] < 0.9 * $height} {
        lappend faults "supply pin $name has a shape that does not cross the block"
      }
    }
    continue
  }
  lappend lef_pins $name
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set edges [box_edges $box]
  set edge [planned_edge $name]
  if {$edge eq ""} {
    lappend faults "$name belongs to no interface of the pin plan"
  } elseif {$edges ne [list $edge]} {
    lappend faults "$name lies on '$edges', planned $edge"
  }
  set direction [expr {$edge in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {[$layer getName] ni $signal_layers || [$layer getDirection] ne $direction} {
    lappend faults "$name is on [$layer getName], which is no [string tolower $direction] signal layer"
  }
  dict incr table "$edge [$layer getName]"
}

foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend faults "no supply pin $name"
  } elseif {[lindex [dict get $supplies $name] 0] ne $use} {
    lappend faults "$name is not USE $use"
  }
}

# Each signal layer blocked over the whole outline, and the chip's layer free
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq $chip_layer} {
    lappend faults "obstruction on $chip_layer"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
}
foreach layer $signal_layers {
  if {$layer ni $blocked} {
    lappend faults "no obstruction over the outline on $layer"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $chip_layer} {
        lappend faults "[$mterm getName] has a shape on $chip_layer"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing model against the abstract
# ----------------------------------------------------------------------------

set lib_cell [get_lib_cells -quiet */$design]
if {[llength $lib_cell] != 1} {
  error "read views: [llength $lib_cell] Liberty cells named $design"
}
set lib_names [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]
set lib_pins {}
foreach name $lib_names {
  if {[lsearch -exact -glob $lib_names "$name\\\[*"] < 0} {
    lappend lib_pins $name
  }
}
foreach name $lef_pins {
  if {$name ni $lib_pins} {
    lappend faults "$name is in the abstract and not in the timing model"
  }
}
foreach name $lib_pins {
  if {$name ni $lef_pins} {
    lappend faults "$name is in the timing model and not in the abstract"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "read views: [llength $faults] faults in $::env(HANDOFF_LEF) and $::env(HANDOFF_LIBERTY)"
}

puts "abstract: [expr {$width / double($microns)}] x [expr {$height / double($microns)}] um, [llength $lef_pins] signal pins"
foreach key [lsort [dict keys $table]] {
  puts [format "  %-6s %-10s %4d" {*}$key [dict get $table $key]]
}
dict for {name figures} $supplies {
  puts [format "  %-6s %-10s %4d shapes, USE %s" $name $supply_layer [lindex $figures 1] [lindex $figures 0]]
}

# ----------------------------------------------------------------------------
# Top with the block
# ----------------------------------------------------------------------------

read_verilog $::env(HANDOFF_WRAPPER)
run_clean "link ${design}_wrapper" [list link_design ${design}_wrapper]

# The top's ports are the bits of the block's netlist, and the capture
# registers' outputs. Each bit must have a pin in the abstract.
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match *_q $name]} continue
  if {$name ni $lef_pins} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "read views: [llength $missing] ports of the netlist have no pin in the abstract, first [lindex $missing 0]"
}
puts "top: u_$design linked, every port of the netlist on a pin of the abstract"

run_clean "read $::env(HANDOFF_PORT_SDC)" [list read_sdc $::env(HANDOFF_PORT_SDC)]

# The top's own registers must see the model's clock-to-output arcs
set registers [get_cells -quiet *_reg]
if {![llength $registers]} {
  error "read views: the top has no register"
}
foreach register $registers {
  set slack [get_property [get_pins [get_full_name $register]/D] slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    error "read views: no timed path into [get_full_name $register]"
  }
  puts [format "top: %-24s setup slack %7.3f ns" [get_full_name $register] $slack]
}

write_port_slacks $::env(HANDOFF_SLACKS)
