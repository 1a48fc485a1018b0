# ============================================================================
# metal.tcl
# Edit of the release 1.2.1 metal-only ECO
# ============================================================================

# ----------------------------------------------------------------------------
# CONTROL.ENABLE reset value
# ----------------------------------------------------------------------------

# Release 1.2 stores the complement of ENABLE in a flip-flop that resets to
# 0. The edit makes the flip-flop hold ENABLE itself, so it resets to 0. The
# loads that need the complement move to the inverter that the flip-flop
# already drives, and a spare inverter of the nearest island goes between
# the next-state gate and the D input (Holbrook-MCDI Specification, section
# 13.3). Each entry is instance, pin, net at the start ("-" for an open
# pin), net after; a net that does not exist is created.
set metal_pin_moves {
  {u_reg_file.enable$_DFFE_PP1P_  D   _24796_               metal_enable_next}
  {spare_07_inv_2_1               A   spare_07_tielo_1_net  _24796_}
  {spare_07_inv_2_1               Y   -                     metal_enable_next}
  {_55870_                        A2  _02384_               _00022_}
  {eco_65                         A   _00022_               _02384_}
  {_33453_                        A   _00022_               _02384_}
}

# The flip-flop's output net reached the two loads that now take the
# complement by a Metal4 wire. That wire, with what hangs below it towards
# those two loads, is kept and passes to the complement's net, whose driver
# is joined to it on the layers below, so Metal4 and Via3 stay as they are.
# Each entry is the start net and the net that takes its wire on Via3 and
# above.
set metal_kept_wires {
  {_00022_  _02384_}
}

# ----------------------------------------------------------------------------
# Revision bits
# ----------------------------------------------------------------------------

# Bits whose net moves from the revision cell to its spare tie
set metal_revision_bits {0}

# ----------------------------------------------------------------------------
# Routing of the edited nets
# ----------------------------------------------------------------------------

# Every other net is held as it is. A net whose Metal2 covers a pin that the
# edit connects is routed again with the edited nets, since the pin has no
# other access.
set metal_layer_bottom Metal2
set metal_layer_top    Metal3
set metal_access_layer Metal2
