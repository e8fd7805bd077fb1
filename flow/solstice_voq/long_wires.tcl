# LONG WIRES
# The stock repair buffers for slew and load alone, which left stretches of
# 300 um and more without a repeater on the spine nets. A second pass cuts
# every wire at the spacing that gives the least delay per micron.
repair_design -max_wire_length $::env(TOP_REPEATER_SPACING)
