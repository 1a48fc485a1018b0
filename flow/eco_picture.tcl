# ============================================================================
# eco_picture.tcl
# Picture of the ECO's layout with the new cells marked
# ============================================================================

# As the block's picture, with the spare islands in the first highlight
# colour and the copied logic and revision cells in the second. Signal
# wires are left out, so that the marked cells show.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

select -type Inst -name spare_* -highlight 0
select -type Inst -name eco_* -highlight 1
select -type Inst -name u_reg_file.g_revision* -highlight 1

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
exit
