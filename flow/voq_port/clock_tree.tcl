# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um, while the tree is routed
# on M4 and above. M5's values are used instead, so that the tree is not built
# for a resistance that its wires will not have.
set_wire_rc -clock -layer M5
