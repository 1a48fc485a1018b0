# ============================================================================
# shared_net.tcl
# Spare tie of bit 4 put on the bit's net ahead of the edit
# ============================================================================

# Expected: trial: spare_revision_4 is not on its own net

set spare [[ord::get_db_block] findInst spare_revision_4]
set bit_net [[[[ord::get_db_block] findInst "u_reg_file.g_revision\[4\].u_tie.g_high.u_cell"] findITerm L_HI] getNet]
set spare_pin [$spare findITerm L_LO]
foreach object [list $spare [$spare_pin getNet] $bit_net] {
  $object setDoNotTouch 0
}
$spare_pin disconnect
$spare_pin connect $bit_net
