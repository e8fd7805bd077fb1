# SPINE LAYERS
# Left free, the router took one branch of the east trunk half onto M4 for
# 89 um, which put 13 ps and a 77 ps edge on two partitions. laypnr's
# set_net_routing holds the spine's clock runs to M6 and M7.
set_net_routing -layers M6-M7 $::clock_spine_nets
