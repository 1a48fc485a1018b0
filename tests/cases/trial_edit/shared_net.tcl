# ============================================================================
# shared_net.tcl
# Spare tie of bit 4 put on the bit's net ahead of the edit
# ============================================================================

# Expected: trial: spare_revision_4 is not on its own net

# Bit 4 comes from a tiehi or a tielo, as the revision value gives it, and
# its spare tie is the other kind
set block [ord::get_db_block]
set bit_cell [$block findInst "u_reg_file.g_revision\[4\].u_tie.g_high.u_cell"]
set bit_pin L_HI
set spare_pin_name L_LO
if {$bit_cell eq "NULL"} {
  set bit_cell [$block findInst "u_reg_file.g_revision\[4\].u_tie.g_low.u_cell"]
  set bit_pin L_LO
  set spare_pin_name L_HI
}
set bit_net [[$bit_cell findITerm $bit_pin] getNet]

set spare [$block findInst spare_revision_4]
set spare_pin [$spare findITerm $spare_pin_name]
foreach object [list $spare [$spare_pin getNet] $bit_net] {
  $object setDoNotTouch 0
}
$spare_pin disconnect
$spare_pin connect $bit_net
