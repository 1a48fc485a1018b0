# Fault: a pin moved off net7887, whose wire reaches Metal5, with no kept wire for it
# Expected: net7887 has wire above Metal3 that the route would change
lappend metal_pin_moves {_55870_ B1 net7887 _00022_}
