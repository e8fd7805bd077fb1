# M6 CAPACITY
# The outer VOQ column's wires, and the write buses that reach all eight
# banks, cross the inner column on M6, the only horizontal layer over a macro.
# With the platform's 25% held back on every layer, and with 10% and 5% on M6,
# one gcell over VOQ bank 1, where an M6 strap crosses, stayed a track short
# with free tracks to spare. No pin lies on M6 and it carries under a fifth of
# the wire, so nothing is held back on it.
set_global_routing_layer_adjustment M6 0
