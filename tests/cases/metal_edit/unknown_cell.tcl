# Fault: a spare named after an island that the layout does not hold
# Expected: no instance spare_39_inv_2_1
lset metal_pin_moves 1 0 spare_39_inv_2_1
