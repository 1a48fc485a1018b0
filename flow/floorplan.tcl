# ============================================================================
# floorplan.tcl
# Outline, SRAMs, keep-outs, pins, regions, scan swap, grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/checks.tcl

open_netlist $::env(SYNTH_NETLIST)

set block [ord::get_db_block]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no library cell $name"
  }
  return $master
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# ----------------------------------------------------------------------------
# Library sizes
# ----------------------------------------------------------------------------

set site ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $core_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
if {$site eq ""} {
  error "floorplan: no site $core_site"
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set sram        [find_master $sram_master]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_x1  $die_width
set die_y1  $die_height
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

foreach {value step name} [list $core_x0 $site_width "core x" $core_width $site_width "core width" \
                              $core_y0 $row_height "core y" $core_height $row_height "core height"] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $name $value um is off the grid of $step um"
  }
}

# Utilization on this netlist, with flip-flops at the area of their scan
# twins, which replace them below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [find_master [dict get $scan_twins $name]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

initialize_floorplan -site $core_site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Clock gate test enables and scan flip-flops
# ----------------------------------------------------------------------------

source $flow_dir/gate_test_enable.tcl
source $flow_dir/gate_merge.tcl

# The swap goes ahead of the regions, which hold the new cells, and ahead of
# the supply grid, which a scan swap must not follow on this kit.
source $flow_dir/scan_swap.tcl

# The constraints name registers, so they are read once the swap has
# replaced them
read_constraints

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um (%.4f), core %.2f x %.2f um, utilization %.4f (sized for %.2f)" \
  $cell_area $macro_area $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $core_utilization]

# ----------------------------------------------------------------------------
# SRAM spacing from the pins they route
# ----------------------------------------------------------------------------

proc sram_instance {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAM instances in $wrapper, expected one"
  }
  return [lindex $found 0]
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Signal pins of an SRAM that carry logic, not a tie-off
proc live_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string equal [$iterm getSigType] SIGNAL]} continue
    if {![tied_net $net]} {
      incr count
    }
  }
  return $count
}

# The live pins of a facing pair leave their channel on its horizontal
# signal layers. Each SRAM keeps half of that height free of cells along
# its pins, and one row along its other free sides.
set pair_pins 0
foreach {column pair upper lower} $sram_pairs {
  set pins [expr {[live_pins [sram_instance $upper]] + [live_pins [sram_instance $lower]]}]
  set pair_pins [expr {max($pair_pins, $pins)}]
}
set channel_need [expr {$pair_pins * $track_pitch_y / [llength $channel_layers]}]
set keepout_pins [snap_up [expr {$channel_need / 2.0}] $row_height]
set keepout_side $row_height

# SRAM rows from north to south: the pairs of each column in their order,
# upper SRAM above lower. The columns share their rows.
set pair_rows [dict create]
set row_count 0
foreach {column pair upper lower} $sram_pairs {
  if {![dict exists $pair_rows $column]} {
    dict set pair_rows $column 0
  }
  set first [dict get $pair_rows $column]
  dict set pair_row $column,$pair $first
  dict set pair_rows $column [expr {$first + 2}]
  set row_count [expr {max($row_count, $first + 2)}]
}
if {[llength $sram_gaps] != $row_count + 1} {
  error "floorplan: [llength $sram_gaps] gaps set for $row_count SRAM rows"
}

# Height left beside the SRAM rows goes to the gaps: first the whole rows
# that a gap asks for, then the rest by weight, rounded down to whole rows
set free_height [expr {$core_height - $row_count * $sram_height}]
set fixed_height 0.0
set weight_total 0
foreach gap $sram_gaps {
  lassign $gap rows weight
  set fixed_height [expr {$fixed_height + $rows * $row_height}]
  set weight_total [expr {$weight_total + $weight}]
}
set share_height [expr {$free_height - $fixed_height}]
set gap_heights {}
foreach gap $sram_gaps {
  lassign $gap rows weight
  set height [expr {$rows * $row_height}]
  if {$weight} {
    set height [expr {$height + [snap_down [expr {$share_height * $weight / $weight_total}] $row_height]}]
  }
  lappend gap_heights $height
}

# SRAM rows from north to south, lower left corners on the row grid
proc row_below {y} {
  global core_y0 row_height
  expr {$core_y0 + [snap_down [expr {$y - $core_y0}] $row_height]}
}
set row_y {}
set y $core_y1
for {set row 0} {$row < $row_count} {incr row} {
  set y [row_below [expr {$y - [lindex $gap_heights $row] - $sram_height}]]
  lappend row_y $y
}
if {[lindex $row_y end] < $core_y0} {
  error "floorplan: the SRAM rows end [expr {$core_y0 - [lindex $row_y end]}] um below the core"
}

# A channel between the SRAMs of a pair keeps a row between its keep-outs
for {set row 1} {$row < $row_count} {incr row 2} {
  set channel [expr {[lindex $row_y [expr {$row - 1}]] - [lindex $row_y $row] - $sram_height}]
  if {$channel < 2 * $keepout_pins + $row_height} {
    error "floorplan: channel of $channel um leaves no row between keep-outs of $keepout_pins um"
  }
}

# The gap of the west and east pins
set centre_y0 [expr {[lindex $row_y $side_pin_row] + $sram_height}]
set centre_y1 [lindex $row_y [expr {$side_pin_row - 1}]]

set west_x $core_x0
set east_x [expr {$core_x0 + [snap_down [expr {$core_width - $sram_width}] $site_width]}]

puts [format "floorplan: gaps %s um from north to south; keep-outs %.2f at pins, %.2f elsewhere" \
  [join [lmap height $gap_heights { format %.2f $height }] {, }] $keepout_pins $keepout_side]

proc pair_y {column pair} {
  global pair_row row_y
  set row [dict get $pair_row $column,$pair]
  list [lindex $row_y $row] [lindex $row_y [expr {$row + 1}]]
}

# ----------------------------------------------------------------------------
# SRAM placement and keep-outs
# ----------------------------------------------------------------------------

proc keep_out {inst x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

foreach {column pair upper lower} $sram_pairs {
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set x1 [expr {$x + $sram_width}]
  lassign [pair_y $column $pair] upper_y lower_y

  set upper_inst [sram_instance $upper]
  set lower_inst [sram_instance $lower]
  place_macro -macro_name [$upper_inst getName] -location [list $x $upper_y] -orientation R0 -exact
  place_macro -macro_name [$lower_inst getName] -location [list $x $lower_y] -orientation MX -exact
  $upper_inst setPlacementStatus LOCKED
  $lower_inst setPlacementStatus LOCKED

  # Pin sides face each other across the channel
  set upper_top [expr {$upper_y + $sram_height}]
  set lower_top [expr {$lower_y + $sram_height}]
  keep_out $upper_inst $x [expr {$upper_y - $keepout_pins}] $x1 $upper_y
  keep_out $lower_inst $x $lower_top $x1 [expr {$lower_top + $keepout_pins}]

  # Free sides away from the channel
  keep_out $upper_inst $x $upper_top $x1 [expr {$upper_top + $keepout_side}]
  keep_out $lower_inst $x [expr {$lower_y - $keepout_side}] $x1 $lower_y

  # The side towards the middle column; the other side is the core edge
  if {$column eq "west"} {
    set inner_x0 $x1
    set inner_x1 [expr {$x1 + $keepout_side}]
  } else {
    set inner_x0 [expr {$x - $keepout_side}]
    set inner_x1 $x
  }
  keep_out $upper_inst $inner_x0 [expr {$upper_y - $keepout_pins}] $inner_x1 [expr {$upper_top + $keepout_side}]
  keep_out $lower_inst $inner_x0 [expr {$lower_y - $keepout_side}] $inner_x1 [expr {$lower_top + $keepout_pins}]
}

# Wires of the layers that the layout names stay out of the strip between
# the die edge and each SRAM against it
foreach layer_name $edge_blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach {column pair upper lower} $sram_pairs {
    foreach wrapper [list $upper $lower] {
      set box [[sram_instance $wrapper] getBBox]
      if {$column eq "west"} {
        odb::dbObstruction_create $block $layer 0 [$box yMin] [$box xMin] [$box yMax]
      } else {
        odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [dbu $die_x1] [$box yMax]
      }
    }
  }
}

# Rows end one side keep-out from each SRAM. The wider keep-out along the
# pins stays a blockage over whole rows.
cut_rows -halo_width_x $keepout_side -halo_width_y $keepout_side

# ----------------------------------------------------------------------------
# Read registers at their SRAM pins
# ----------------------------------------------------------------------------

# Each read register stands under the SRAM output that it takes, in the first
# two rows past the pin keep-out, alternating between them. Its input wire
# then stays within the output's load limit and needs no buffer. Placement
# works around them.

# Registers that SRAM outputs feed, each with the middle of its output pin
proc read_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set box [$iterm getBBox]
        lappend found [list [$load getInst] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
  return [lsort -real -index 1 $found]
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - [dbu $y]) < [dbu [expr {$::row_height / 2.0}]]} {
      return $row
    }
  }
  error "floorplan: no row at y $y"
}

set read_register_count 0
foreach {column pair upper lower} $sram_pairs {
  lassign [pair_y $column $pair] upper_y lower_y
  foreach wrapper [list $upper $lower] first_row [list \
      [expr {$upper_y - $keepout_pins - $row_height}] \
      [expr {$lower_y + $sram_height + $keepout_pins}]] step [list -$row_height $row_height] {
    set index 0
    foreach entry [read_registers [sram_instance $wrapper]] {
      lassign $entry register pin_x
      set y [expr {$first_row + ($index % 2) * $step}]
      set width [microns [[$register getMaster] getWidth]]
      set x [snap_down [expr {$pin_x - $width / 2.0}] $site_width]
      set row [row_at $y]
      $register setOrient [$row getOrient]
      $register setLocation [dbu $x] [lindex [$row getOrigin] 1]
      $register setPlacementStatus FIRM
      incr index
    }
    if {!$index} {
      error "floorplan: no read register found for $wrapper"
    }
    incr read_register_count $index
  }
}
puts "floorplan: $read_register_count read registers placed at their SRAM pins"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports of one pattern in bit order: by name, then by index
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set keyed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        lappend keyed [list $base $index $name]
      } else {
        lappend keyed [list $name -1 $name]
      }
    }
    if {![llength $keyed]} {
      error "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set placed_ports {}

# Pin shape: the layer's width, long enough for its least area
proc pin_size {layer_name vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set least_area [microns [microns [$layer getArea]]]
  set length [expr {max(2 * $width, $least_area / $width)}]
  set length [expr {ceil($length * 100.0) / 100.0}]
  if {$vertical} {
    return [list $width $length]
  }
  return [list $length $width]
}

# Places ports along one edge from a start point in steps, alternating layers
proc place_ports {ports edge start step layers} {
  global die_x1 die_y1 placed_ports
  set vertical [expr {$edge in {north south}}]
  set position $start
  set count 0
  foreach port $ports {
    if {$port in $placed_ports} {
      error "floorplan: port $port is in two pin groups"
    }
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set size [pin_size $layer $vertical]
    switch $edge {
      north { set location [list $position [expr {$die_y1 - [lindex $size 1] / 2.0}]] }
      south { set location [list $position [expr {[lindex $size 1] / 2.0}]] }
      west  { set location [list [expr {[lindex $size 0] / 2.0}] $position] }
      east  { set location [list [expr {$die_x1 - [lindex $size 0] / 2.0}] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    lappend placed_ports $port
    set position [expr {$position + $step}]
    incr count
  }
}

# North and south pins stay over the middle column, between the keep-outs of
# the SRAM columns, or span the core where no middle column is left
set columns [lsort -unique [lmap {column pair upper lower} $sram_pairs { set column }]]
if {$pins_span eq "core"} {
  set middle_x0 $core_x0
  set middle_x1 $core_x1
} else {
  set middle_x0 [expr {"west" in $columns ? $west_x + $sram_width + $keepout_side : $core_x0}]
  set middle_x1 [expr {"east" in $columns ? $east_x - $keepout_side : $core_x1}]
}
set middle_centre [snap_down [expr {($middle_x0 + $middle_x1) / 2.0}] $track_pitch_x]

set north_west [ports_in_order $pins_north_west]
set north_east [ports_in_order $pins_north_east]
set clock_count [llength $pins_clocks]
if {$pins_clock_place eq "span"} {
  # Clocks at the middle of the span, both groups beside them
  set clock_x $middle_centre
  set north_side [expr {max([llength $north_west], [llength $north_east]) + $clock_count}]
  set pitch_x [snap_down [expr {($middle_x1 - $middle_x0) / 2.0 / $north_side}] $track_pitch_x]
} else {
  # Clocks at the middle of the north edge, each group in the room on its side
  set clock_x [snap_down [expr {$die_x1 / 2.0}] $track_pitch_x]
  if {$clock_x < $middle_x0 || $clock_x > $middle_x1} {
    error "floorplan: the middle of the north edge lies outside the pin span"
  }
  set north_side [expr {[llength $north_east] + $clock_count}]
  set pitch_x [expr {($middle_x1 - $clock_x) / $north_side}]
  if {[llength $north_west]} {
    set pitch_x [expr {min($pitch_x, ($clock_x - $middle_x0) / [llength $north_west])}]
  }
  set pitch_x [snap_down $pitch_x $track_pitch_x]
}
if {$pitch_x < 2 * $track_pitch_x} {
  error "floorplan: north pins need $north_side places on each side of the clocks"
}

place_ports [ports_in_order $pins_clocks] north $clock_x $pitch_x $pin_layers_vertical
set clock_east [expr {$clock_x + ($clock_count - 1) * $pitch_x}]
place_ports $north_east north [expr {$clock_east + $pitch_x}] $pitch_x $pin_layers_vertical
set west_start [expr {$clock_x - [llength $north_west] * $pitch_x}]
place_ports $north_west north $west_start $pitch_x $pin_layers_vertical

set south [ports_in_order $pins_south]
set south_start [expr {$middle_centre - ([llength $south] / 2) * $pitch_x}]
place_ports $south south $south_start $pitch_x $pin_layers_vertical

# West and east pins stay within their gap, between the SRAM keep-outs
set band_y0 [expr {$centre_y0 + $keepout_side}]
set band_y1 [expr {$centre_y1 - $keepout_side}]
set west [ports_in_order $pins_west]
set east [ports_in_order $pins_east]
set side_count [expr {max([llength $west], [llength $east])}]
set pitch_y [snap_down [expr {($band_y1 - $band_y0) / $side_count}] $track_pitch_y]
if {$pitch_y < 2 * $track_pitch_y} {
  error "floorplan: the centre band has no room for $side_count pins on a side"
}
set side_start [snap_down [expr {($band_y0 + $band_y1) / 2.0 - ($side_count - 1) * $pitch_y / 2.0}] $track_pitch_y]
place_ports $west west $side_start $pitch_y $pin_layers_horizontal
place_ports $east east $side_start $pitch_y $pin_layers_horizontal

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "floorplan: port [$bterm getName] is in no pin group"
  }
}

# ----------------------------------------------------------------------------
# Through-bus stage regions
# ----------------------------------------------------------------------------

proc instances_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc stage_region {name patterns x0 y0 x1 y1 {exclusive 0}} {
  set members [instances_named $patterns]
  if {![llength $members]} {
    error "floorplan: no register matches $patterns"
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  set room [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "floorplan: region %s holds %d cells, %.0f of %.0f um2" $name [llength $members] $area $room]
  if {$area > $room * $::core_utilization} {
    error "floorplan: region $name is too small for its registers"
  }

  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  if {$exclusive} {
    $region setRegionType EXCLUSIVE
  }
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# Each region spans the centre band. It reaches in from its edge so far
# that every point lies within the reach of a pin, counted along both axes.
set last_pin_y [expr {$side_start + ($side_count - 1) * $pitch_y}]
set overhang [expr {max($side_start - $band_y0, $band_y1 - $last_pin_y)}]
set region_depth [snap_down [expr {$xbus_reach - $overhang}] $site_width]
stage_region xbus_first_stage $xbus_first_stage $core_x0 $band_y0 $region_depth $band_y1
stage_region xbus_second_stage $xbus_second_stage [expr {$die_x1 - $region_depth}] $band_y0 $core_x1 $band_y1

# Registers that the layout holds under one of its north pins, each group in
# a region of the given width and depth at the core's north edge. The rows
# under the north pins fill with port logic, so the region keeps other cells
# out.
foreach {name pin patterns width depth} $pin_regions {
  set box [[$block findBTerm $pin] getBBox]
  set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x0 [expr {$core_x0 + [snap_down [expr {$centre - $width / 2.0 - $core_x0}] $site_width]}]
  set x1 [expr {$x0 + [snap_up $width $site_width]}]
  stage_region $name $patterns $x0 [expr {$core_y1 - [snap_up $depth $row_height]}] $x1 $core_y1 1
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros
check_supplies -floorplanning

save_stage floorplan

end_stage floorplan
