# Fault: the D input of ENABLE's flip-flop taken to be on the complement's net, as on another database
# Expected: is not on _02384_
lset metal_pin_moves 0 2 _02384_
