# ============================================================================
# tree_picture.tcl
# Picture of the routed clock tree
# ============================================================================

# Run by OpenROAD on the final DEF, in a session that writes nothing. Every
# net but the clock nets, and every cell but the SRAMs and the cells that
# drive a clock net, is taken out before the picture is drawn, so that the
# trunk, the gates' branches and the SRAM branches show.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]

set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
if {![dict size $tree_cells]} {
  error "tree picture: no clock net in $::env(PICTURE_DEF)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $tree_cells [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
puts "tree picture: [dict size $tree_cells] cells drive clock nets"

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
