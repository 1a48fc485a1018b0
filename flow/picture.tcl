# ============================================================================
# picture.tcl
# Picture of a layout for the documents
# ============================================================================

# Run by OpenROAD itself, which draws from the DEF copy of a stage. The
# supply grid would cover the cells, so it is left out.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
