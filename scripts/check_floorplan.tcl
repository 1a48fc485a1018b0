# ============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan targets
# ============================================================================

# Run by OpenROAD on the DEF copies of the floorplan and placed stages

set project [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Targets of the layout
# ----------------------------------------------------------------------------

if {![info exists ::env(LAYOUT)] || $::env(LAYOUT) eq ""} {
  error "check_floorplan: LAYOUT names no layout"
}
set targets $project/scripts/floorplan_targets/$::env(LAYOUT).tcl
if {![file exists $targets]} {
  error "check_floorplan: no floorplan targets for layout $::env(LAYOUT) in [file dirname $targets]"
}
source $targets
if {$target_long_side ni {west_east north_south}} {
  error "check_floorplan: long side $target_long_side is neither west_east nor north_south"
}

# SRAMs and pairs of each column from north to south
set target_column_srams [dict create]
set target_column_pairs [dict create]
foreach {column pair name orientation} $target_srams {
  if {$column ni {west east}} {
    error "check_floorplan: column $column of $name is neither west nor east"
  }
  dict lappend target_column_srams $column $name
  if {![dict exists $target_column_pairs $column] || [lindex [dict get $target_column_pairs $column] end] ne $pair} {
    dict lappend target_column_pairs $column $pair
  }
}

# Pairs north and south of the centre, in every column that has them
lassign $target_centre_pairs centre_north centre_south
dict for {column pairs} $target_column_pairs {
  set north_index [lsearch -exact $pairs $centre_north]
  set south_index [lsearch -exact $pairs $centre_south]
  if {$north_index < 0 || $south_index != $north_index + 1} {
    error "check_floorplan: $column pairs $pairs have no $centre_north pair directly above a $centre_south pair"
  }
}

proc long_over_short {width height} {
  if {$::target_long_side eq "north_south"} {
    return [expr {double($height) / $width}]
  }
  expr {double($width) / $height}
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0
set lines {}

proc result {passed item detail} {
  global failures lines
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-22s %s" $word $item $detail]
  lappend lines $line
  puts $line
}

proc note {item detail} {
  global lines
  set line [format "%-4s %-22s %s" "" $item $detail]
  lappend lines $line
  puts $line
}

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

note "layout" "$::env(LAYOUT), targets of scripts/floorplan_targets/[file tail $targets]"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach settings {common floorplan scan} {
  source $project/flow/settings/$settings.tcl
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]

proc find_sram {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

proc placed_sram {wrapper} {
  find_sram [ord::get_db_block] $wrapper
}

# A test case may spoil the settings or the placed design here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

result [expr {$die_width == $target_die_width && $die_height == $target_die_height}] "settings die" \
  [format "%.2f x %.2f um, target %.2f x %.2f um" $die_width $die_height $target_die_width $target_die_height]
set settings_aspect [long_over_short $die_width $die_height]
result [expr {abs($settings_aspect - $target_aspect) <= $aspect_tolerance}] "settings aspect" \
  [format "%.4f, target %.1f within %.2f" $settings_aspect $target_aspect $aspect_tolerance]
result [expr {$core_utilization == $target_utilization}] "settings utilization" \
  "core_utilization $core_utilization, target $target_utilization"

set bottom [lsearch $signal_layers $signal_layer_bottom]
set top    [lsearch $signal_layers $signal_layer_top]
result [expr {$bottom >= 0 && $top >= $bottom}] "settings layers" \
  "signals on $signal_layer_bottom to $signal_layer_top, allowed [lindex $signal_layers 0] to [lindex $signal_layers end]"

set settings_faults {}
set settings_names {}
set settings_pairs [dict create]
foreach {column pair upper lower} $sram_pairs {
  dict lappend settings_pairs $column $pair
  foreach name [list $upper $lower] orientation {R0 MX} {
    lappend settings_names $name
    set found 0
    foreach {target_column target_pair target_name target_orientation} $target_srams {
      if {$target_name ne $name} continue
      set found 1
      if {"$column $pair $orientation" ne "$target_column $target_pair $target_orientation"} {
        lappend settings_faults "$name $column $pair $orientation, target $target_column $target_pair $target_orientation"
      }
    }
    if {!$found} {
      lappend settings_faults "$name is no SRAM of the target"
    }
  }
}
foreach {column pair name orientation} $target_srams {
  if {$name ni $settings_names} {
    lappend settings_faults "$name is not set"
  }
}

# The floorplan stacks the pairs of a column in the order of the settings
dict for {column pairs} $target_column_pairs {
  set order [expr {[dict exists $settings_pairs $column] ? [dict get $settings_pairs $column] : {}}]
  if {$order ne $pairs} {
    lappend settings_faults "$column pairs {$order} from north, target {$pairs}"
  }
}
result [expr {![llength $settings_faults]}] "settings SRAMs" \
  [expr {[llength $settings_faults] ? [join $settings_faults {; }] \
    : "[expr {[llength $target_srams] / 4}] SRAMs as the target places them"}]

# The floorplan counts the SRAM rows of a column from 0 at the north, two a
# pair, and puts the west and east pins in the gap above the row that
# side_pin_row names
set centre_rows {}
dict for {column order} $settings_pairs {
  set index [lsearch -exact $order $centre_south]
  if {$index > 0 && [lindex $order [expr {$index - 1}]] eq $centre_north} {
    lappend centre_rows [expr {2 * $index}]
  }
}
set centre_rows [lsort -unique -integer $centre_rows]
result [expr {[llength $centre_rows] == 1 && $side_pin_row == [lindex $centre_rows 0]}] "settings side pins" \
  [format "side_pin_row %s, target %s, the %s between the %s and %s pairs" \
    $side_pin_row [expr {[llength $centre_rows] ? [join $centre_rows " and "] : "none"}] \
    $target_centre_name $centre_north $centre_south]

proc layer_list {layers} {
  expr {[llength $layers] ? [join $layers " and "] : "none"}
}

result [expr {[lsort $edge_blocked_layers] eq [lsort $target_edge_layers]}] "settings edge layers" \
  "edge_blocked_layers [layer_list $edge_blocked_layers], target [layer_list $target_edge_layers]"

result [expr {$xbus_reach <= $target_xbus_reach}] "settings through-bus" \
  [format "xbus_reach %.1f um, target %.1f um at most" $xbus_reach $target_xbus_reach]

set chain_faults {}
foreach {number clock} $target_chains {
  if {![dict exists $scan_chains $clock] || $number ni [dict get $scan_chains $clock]} {
    lappend chain_faults "chain $number is not on $clock"
  }
}
if {[llength [concat {*}[dict values $scan_chains]]] != [llength $target_chains] / 2} {
  lappend chain_faults "[llength [concat {*}[dict values $scan_chains]]] chains set"
}
result [expr {![llength $chain_faults]}] "settings chains" \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "chains 0 to 6 on clk, 7 on ring_clk"}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc design_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  expr {[um [$core dx]] * [um [$core dy]]}
}

# The floorplan stage sits in a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach lef [list $::env(TECH_LEF) $::env(STDCELL_LEF) $::env(SRAM_LEF)] {
  odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $::env(CHECK_FLOORPLAN_DEF)
set floorplan_block [[$floorplan_db getChip] getBlock]
if {[info procs spoil_floorplan] ne ""} {
  spoil_floorplan $floorplan_block
}
# Utilization is taken on the synthesized netlist, as the floorplan's
# initialization takes it. The floorplan stage merges the inferred clock
# gates of one enable after that, so the gates that it removed are counted
# back from the synthesized netlist.
set synth_gates 0
set netlist [open $::env(CHECK_SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp "^\\s*$clock_gate_cell\\s" $line]} {
    incr synth_gates
  }
}
close $netlist
set floorplan_gates 0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    incr floorplan_gates
  }
}
set gate_master [$floorplan_db findMaster $clock_gate_cell]
set merged_area [expr {($synth_gates - $floorplan_gates) * [um [$gate_master getWidth]] * [um [$gate_master getHeight]]}]
note "merged clock gates" "[expr {$synth_gates - $floorplan_gates}] of $synth_gates in the synthesized netlist"
set floorplan_utilization [expr {([design_area $floorplan_block] + $merged_area) / [core_area $floorplan_block]}]
result [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] "floorplan utilization" \
  [format "%.4f, target %.2f within %.3f" $floorplan_utilization $target_utilization $utilization_tolerance]

note "placed utilization" [format "%.4f" [expr {[design_area $block] / [core_area $block]}]]

set die [$block getDieArea]
set die_fixed [expr {abs([um [$die dx]] - $target_die_width) < 0.001 && abs([um [$die dy]] - $target_die_height) < 0.001
                     && [$die xMin] == 0 && [$die yMin] == 0}]
result $die_fixed "die" \
  [format "%.2f x %.2f um at the origin, target %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $target_die_width $target_die_height]
set aspect [long_over_short [$die dx] [$die dy]]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "die aspect" \
  [format "%.4f, target %.1f within %.2f" $aspect $target_aspect $aspect_tolerance]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]

foreach {column pair name orientation} $target_srams {
  set inst [placed_sram $name]
  if {$inst eq "NULL"} {
    result 0 "orientation $name" "no SRAM instance"
    continue
  }
  result [expr {[$inst getOrient] eq $orientation}] "orientation $name" \
    "[$inst getName] is [$inst getOrient], target $orientation"

  set box [$inst getBBox]
  if {$column eq "west"} {
    set gap [um [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
  }
  result [expr {$gap >= 0 && $gap < $site_width}] "column $name" \
    [format "%s column, %.2f um from the core edge" $column $gap]
}

# Each SRAM of a column stands below the one before it in the target, so
# the pairs follow each other from north to south with the upper SRAM above
# the lower
dict for {column names} $target_column_srams {
  set order [lmap name $names { placed_sram $name }]
  if {"NULL" in $order} {
    result 0 "stack $column" "[llength [lsearch -all $order NULL]] SRAMs of the column not placed"
    continue
  }
  set out_of_order {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set above [lindex $order [expr {$index - 1}]]
    set below [lindex $order $index]
    if {[[$below getBBox] yMax] > [[$above getBBox] yMin]} {
      lappend out_of_order "[lindex $names $index] is not below [lindex $names [expr {$index - 1}]]"
    }
  }
  result [expr {![llength $out_of_order]}] "stack $column" \
    [expr {[llength $out_of_order] ? [join $out_of_order {; }] \
      : "[join [dict get $target_column_pairs $column] { pair above }] pair, upper SRAM above lower"}]
}

# The centre spans from the lowest SRAM of the pairs north of it to the
# highest of the pairs south of it, over every column, and no SRAM of any
# kind stands in it
set centre_top    Inf
set centre_bottom -Inf
dict for {column names} $target_column_srams {
  set pairs [dict get $target_column_pairs $column]
  set south_index [lsearch -exact $pairs $centre_south]
  foreach {target_column pair name orientation} $target_srams {
    if {$target_column ne $column} continue
    set inst [placed_sram $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {[lsearch -exact $pairs $pair] < $south_index} {
      set centre_top [expr {min($centre_top, [$box yMin])}]
    } else {
      set centre_bottom [expr {max($centre_bottom, [$box yMax])}]
    }
  }
}
set centre_known [expr {$centre_top != Inf && $centre_bottom != -Inf}]
set crossing {}
if {$centre_known} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $centre_top && [$box yMax] > $centre_bottom} {
      lappend crossing [$inst getName]
    }
  }
  set centre_height [um [expr {$centre_top - $centre_bottom}]]
  if {$centre_height <= 0} {
    set detail [format "none, the SRAMs south of it reach %.2f um above those north of it" [expr {-$centre_height}]]
  } elseif {[llength $crossing]} {
    set detail [format "%.2f um between the pairs, crossed by %s" $centre_height [join $crossing {, }]]
  } else {
    set detail [format "%.2f um between the pairs, full width" $centre_height]
  }
  result [expr {$centre_height > 0 && ![llength $crossing]}] $target_centre_name $detail
} else {
  result 0 $target_centre_name "no SRAM of the $centre_north or $centre_south pairs placed"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every side of an SRAM that faces the core has a blockage along its whole
# length, and no cell stands in any blockage. A side within a site or a row
# of the core edge stands against it and needs none.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc covered {x0 y0 x1 y1} {
  foreach box $::blockages {
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

set first_row  [lindex [$block getRows] 0]
set site_dbu   [$first_row getSpacing]
set row_dbu    [[$first_row getSite] getHeight]

foreach {column pair name orientation} $target_srams {
  set inst [placed_sram $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set open {}
  if {$y0 - [$core yMin] >= $row_dbu && ![covered $x0 [expr {$y0 - 1}] $x1 $y0]} { lappend open south }
  if {[$core yMax] - $y1 >= $row_dbu && ![covered $x0 $y1 $x1 [expr {$y1 + 1}]]} { lappend open north }
  if {[$core xMax] - $x1 >= $site_dbu && ![covered $x1 $y0 [expr {$x1 + 1}] $y1]} { lappend open east }
  if {$x0 - [$core xMin] >= $site_dbu && ![covered [expr {$x0 - 1}] $y0 $x0 $y1]} { lappend open west }
  result [expr {![llength $open]}] "keep-out $name" \
    [expr {[llength $open] ? "no blockage on the [join $open {, }] side" : "blockages on every side that faces the core"}]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax] &&
        [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0 && [llength $blockages] > 0}] "keep-outs clear" \
  "[llength $blockages] blockages, $intruders cells inside them"

# Routing obstructions of the floorplan lie only on the target's layers,
# between the die edge and an SRAM of the column against it, and each such
# SRAM has one on every target layer over its whole height
set floorplan_die [$floorplan_block getDieArea]
set strips {}
foreach {column pair name orientation} $target_srams {
  set inst [find_sram $floorplan_block $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  if {$column eq "west"} {
    lappend strips [list $name [$floorplan_die xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend strips [list $name [$box xMax] [$box yMin] [$floorplan_die xMax] [$box yMax]]
  }
}

set edge_faults {}
set obstruction_layers {}
set obstruction_count 0
foreach obstruction [$floorplan_block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  incr obstruction_count
  dict incr obstruction_layers $layer
  set inside 0
  foreach strip $strips {
    lassign $strip name x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      set inside 1
    }
  }
  if {$layer ni $target_edge_layers || !$inside} {
    lappend edge_faults [format "%s at %.2f %.2f %.2f %.2f um" $layer \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach strip $strips {
  lassign $strip name x0 y0 x1 y1
  foreach layer $target_edge_layers {
    set found 0
    foreach obstruction [$floorplan_block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 &&
          [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set found 1
      }
    }
    if {!$found} {
      lappend edge_faults "$name open on $layer towards the edge"
    }
  }
}
if {[llength $edge_faults]} {
  set detail "[llength $edge_faults] faults, such as [join [lrange $edge_faults 0 2] {; }]"
} elseif {$obstruction_count} {
  set detail "$obstruction_count on [layer_list [lsort [dict keys $obstruction_layers]]] between the die edge and each of [llength $strips] SRAMs"
} else {
  set detail "none on the floorplan, target none"
}
result [expr {![llength $edge_faults]}] "edge obstructions" $detail

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set misplaced {}
set layer_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[pin_layer $bterm] ne $supply_layer} {
      lappend layer_faults "$name on [pin_layer $bterm]"
    }
    continue
  }
  incr pin_count
  set target ""
  dict for {side patterns} $target_pin_sides {
    foreach pattern $patterns {
      if {$target eq "" && [string match $pattern $name]} {
        set target $side
      }
    }
  }
  if {[side_of $bterm] ne $target} {
    lappend misplaced "$name on [side_of $bterm], target $target"
  }
  if {[pin_layer $bterm] ni [lrange $signal_layers 1 end]} {
    lappend layer_faults "$name on [pin_layer $bterm]"
  }
}
result [expr {![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 2]" : "$pin_count signal pins on their edges"}]
result [expr {![llength $layer_faults]}] "pin layers" \
  [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "signals on Metal2 to Metal5, supplies on $supply_layer"}]

# Bits of each bus rise along their edge
set disorder {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index]} {
    set box [$bterm getBBox]
    set along [expr {[side_of $bterm] in {north south} ? [$box xMin] : [$box yMin]}]
    dict lappend buses $base [list $index $along]
  }
}
dict for {base bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  if {[lsort -integer -increasing $positions] ne $positions} {
    lappend disorder $base
  }
}
result [expr {![llength $disorder]}] "pin bit order" \
  [expr {[llength $disorder] ? "out of order: $disorder" : "[dict size $buses] buses in bit order"}]

# The west and east pins lie within the height of the centre
set side_pins 0
set side_faults {}
foreach bterm [$block getBTerms] {
  if {[side_of $bterm] ni {west east} || [$bterm getSigType] in {POWER GROUND}} continue
  incr side_pins
  set box [$bterm getBBox]
  if {!$centre_known || [$box yMin] < $centre_bottom || [$box yMax] > $centre_top} {
    lappend side_faults [$bterm getName]
  }
}
if {[llength $side_faults]} {
  set detail "[llength $side_faults] of $side_pins outside the $target_centre_name, such as [lrange $side_faults 0 2]"
} else {
  set detail "$side_pins west and east pins within the $target_centre_name"
}
result [expr {$centre_known && $side_pins > 0 && ![llength $side_faults]}] "side pins" $detail

# Pins of these edges stand clear of the SRAM columns
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set clear_pins 0
set over {}
foreach bterm [$block getBTerms] {
  if {[side_of $bterm] ni $target_pin_clear || [$bterm getSigType] in {POWER GROUND}} continue
  incr clear_pins
  set box [$bterm getBBox]
  foreach span $spans {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend over [$bterm getName]
      break
    }
  }
}
result [expr {$clear_pins > 0 && ![llength $over]}] "pin spans" \
  [expr {[llength $over] ? "[llength $over] [join $target_pin_clear { and }] pins over an SRAM, such as [lrange $over 0 2]" \
    : "$clear_pins [join $target_pin_clear { and }] pins clear of the SRAM columns"}]

lassign $target_clock_pins clock_pin ring_pin
set clock_box [[$block findBTerm $clock_pin] getBBox]
set ring_box  [[$block findBTerm $ring_pin] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set ring_x  [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0}]
set between 0
foreach bterm [$block getBTerms] {
  if {[side_of $bterm] ne "north"} continue
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0}]
  if {$x > min($clock_x, $ring_x) && $x < max($clock_x, $ring_x)} {
    incr between
  }
}
result [expr {abs($clock_x - $middle) <= 0.01 * [$die dx] && $between == 0}] "clock pins" \
  [format "%s %.2f um from the middle of the north edge, %s beside it with %d pins between" \
    $clock_pin [um [expr {abs($clock_x - $middle)}]] $ring_pin $between]

# Supply wires stay on their layers and nothing lies on the chip's layer
set wire_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr wire_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {![dict exists $wire_layers $chip_layer]}] "empty $chip_layer" \
  "supply wires on [lsort [dict keys $wire_layers]]"

# ----------------------------------------------------------------------------
# Through-bus stages
# ----------------------------------------------------------------------------

foreach {stage patterns edge} [list first $xbus_first_stage xbus_in_* second $xbus_second_stage xbus_out_*] {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $edge [$bterm getName]]} {
      lappend pins [$bterm getBBox]
    }
  }
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    lassign [$inst getLocation] x y
    set nearest Inf
    foreach pin $pins {
      set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    set farthest [expr {max($farthest, [um $nearest])}]
  }
  result [expr {$count > 0 && $farthest <= $target_xbus_reach}] "through-bus $stage" \
    [format "%d registers, the farthest %.1f um from a pin, target %.0f" $count $farthest $target_xbus_reach]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]

proc is_flop {inst} {
  expr {[[$inst getMaster] getName] in $::scan_masters}
}

# Buffers, delay cells and inverters carry a scan path; repair builds
# buffer trees of inverter pairs too
proc passes {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *buf_* $name] || [string match *dlygate* $name] || [string match *inv_* $name]}
}

proc inverts {inst} {
  string match *inv_* [[$inst getMaster] getName]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port or register behind a net, through buffers, inverters and clock gates.
# A clock net before the tree has every flip-flop on it, so each net's answer
# is kept.
set sources [dict create]
proc source_of {net} {
  if {$net ne "NULL" && [dict exists $::sources $net]} {
    return [dict get $::sources $net]
  }
  set result [trace_source $net]
  dict set ::sources $net $result
  return $result
}

proc trace_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq "NULL" || [is_flop $inst]} {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  return [list none {}]
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
          lappend found [list inst $inst $inversions]
        }
      } elseif {[passes $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend nets [list [[output_of $inst] getNet] [expr {$inversions + [inverts $inst]}]]
      }
    }
  }
  return $found
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Spare flip-flops have every input on a tie-low cell and stand outside the
# chains
proc is_spare {inst} {
  regexp {^spare_\d+_} [$inst getName]
}

set spare_count 0
set spare_faults {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![is_spare $inst]} continue
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [output_driver $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low_pin 0]} {
      lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set output [[$inst findITerm $scan_output_pin] getNet]
  if {$output ne "NULL" && [llength [scan_loads $output]]} {
    lappend spare_faults "[$inst getName] drives a scan path"
  }
}
result [expr {![llength $spare_faults]}] "spare flip-flops" \
  [expr {[llength $spare_faults] ? "[llength $spare_faults] faults, such as [join [lrange $spare_faults 0 2] {, }]" \
    : "$spare_count held with every input tied low, none on a scan path"}]

set flop_clock [dict create]
set flop_count 0
set unenabled 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [is_spare $inst]} continue
  incr flop_count
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  dict set flop_clock $inst $clock
  lassign [source_of [[$inst findITerm $scan_enable_pin] getNet]] kind enable
  if {$enable ne "scan_en"} {
    incr unenabled
  }
}
result [expr {$unenabled == 0 && $flop_count > 0}] "scan enable" \
  "$flop_count scan flip-flops, $unenabled without scan_en"

# Registers and ports in the logic cone ahead of a net
proc cone_sources {net} {
  set sources {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] && [dict size $seen] < 64} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend sources [list port [$bterm getName]]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
      lappend sources [list inst $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $sources
}

# Data inputs of registers that a net reaches through buffers
proc data_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {![is_flop $inst] && [passes $inst] && ![inverts $inst] && [[output_of $inst] getNet] ne "NULL"} {
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

# A synchronizer's first stage takes an asynchronous input or a register of
# the other clock and feeds one register of its own clock: its second stage
set second_stage [dict create]
dict for {inst clock} $flop_clock {
  set loads [data_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1 || [dict get $flop_clock [lindex $loads 0]] ne $clock} continue
  foreach source [cone_sources [[$inst findITerm D] getNet]] {
    lassign $source kind name
    if {($kind eq "port" && $name in $scan_asynchronous_inputs) ||
        ($kind eq "inst" && [dict exists $flop_clock $name] && [dict get $flop_clock $name] ne $clock)} {
      dict set second_stage $inst [lindex $loads 0]
    }
  }
}

proc first_stage {inst} {
  dict exists $::second_stage $inst
}

set chained [dict create]
foreach {number clock} $target_chains {
  set port "scan_in\[$number\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    result 0 "chain $number" "no port $port"
    continue
  }
  set length 0
  set parted 0
  set inverted 0
  set clocks {}
  set last ""
  set end ""
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "inst"} {
    lassign [lindex $loads 0] kind inst inversions
    if {[dict exists $chained $inst]} break
    if {$last ne "" && [first_stage $last] && [dict get $second_stage $last] ne $inst} {
      incr parted
    }
    dict set chained $inst $number
    incr length
    incr inverted [expr {$inversions % 2}]
    dict set clocks [dict get $flop_clock $inst] 1
    set last $inst
    set loads [scan_loads [[$inst findITerm $scan_output_pin] getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set end [lindex $loads 0 1]
    incr inverted [expr {[lindex $loads 0 2] % 2}]
  }
  set ends_on_first [expr {$last ne "" && [first_stage $last]}]
  set passed [expr {$end eq "scan_out\[$number\]" && [dict keys $clocks] eq $clock && !$ends_on_first && !$inverted && !$parted}]
  result $passed "chain $number" \
    [format "%d flip-flops on %s, ends at %s%s%s%s" $length [join [dict keys $clocks] ,] \
      [expr {$end eq "" ? "no single port" : $end}] \
      [expr {$ends_on_first ? ", after a synchronizer's first stage" : ""}] \
      [expr {$inverted ? ", $inverted inverting links" : ""}] \
      [expr {$parted ? ", $parted synchronizer stages parted" : ""}]]
}
result [expr {[dict size $chained] == $flop_count}] "chains complete" \
  "[dict size $chained] of $flop_count scan flip-flops in a chain"
note "synchronizers" "[dict size $second_stage] first stages, each held ahead of its second stage"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
puts $report "\n[expr {$failures ? "FAIL, $failures checks failed" : "PASS"}]"
close $report

if {$failures} {
  puts "FAIL, $failures checks failed"
  exit 1
}
puts PASS
