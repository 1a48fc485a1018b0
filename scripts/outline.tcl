# ============================================================================
# outline.tcl
# Die and core that the freeze rule gives a netlist
# ============================================================================

# Run by OpenROAD on a synthesized netlist, before any layout step

set project [file dirname [file dirname [file normalize [info script]]]]

foreach settings {common floorplan scan} {
  source $project/flow/settings/$settings.tcl
}

# Die width over die height, long side west to east
set outline_aspect 1.4

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN)

set site ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $core_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  error "outline: no site $core_site"
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# Flip-flops count at the area of their scan twins, as the floorplan counts
# them
set cell_area  0.0
set macro_area 0.0
set cells  0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
if {!$cells || !$macros} {
  error "outline: $cells standard cells and $macros SRAMs in $::env(OUTLINE_NETLIST)"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the cells and SRAMs at the utilization, and the die, one
# margin wider on every side, keeps the aspect. The core height h then
# solves aspect * h^2 + (2 * aspect * margin_y - 2 * margin_x) * h = core
# area. It is rounded to whole rows and the width to whole sites.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set linear [expr {2 * $outline_aspect * $core_margin_y - 2 * $core_margin_x}]
set root [expr {(-$linear + sqrt($linear * $linear + 4 * $outline_aspect * $core_area)) / (2 * $outline_aspect)}]
set core_height [expr {round($root / $row_height) * $row_height}]
set core_width [expr {$outline_aspect * ($core_height + 2 * $core_margin_y) - 2 * $core_margin_x}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

foreach {value pitch name} [list $core_width $track_pitch_x "core width" $core_height $track_pitch_y "core height"] {
  if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
    error "outline: $name $value um is off the track pitch of $pitch um"
  }
}

set lines [list \
  [format "netlist          %s" $::env(OUTLINE_NETLIST)] \
  [format "standard cells   %d, %.0f um2 with scan flip-flops" $cells $cell_area] \
  [format "SRAMs            %d, %.0f um2" $macros $macro_area] \
  [format "core area        %.0f um2 at %.2f utilization" $core_area $core_utilization] \
  [format "core             %.2f x %.2f um (%d sites, %d rows), %.0f um2, utilization %.4f" \
    $core_width $core_height [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] \
    [expr {$core_width * $core_height}] [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
  [format "die              %.2f x %.2f um (%.4f), %.0f um2" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]] \
  [format "settings         set die_width %.2f, set die_height %.2f" $die_width $die_height]]
puts [join $lines \n]
