# CONSTRAINTS WITH THE REPAIRED TREE
# The port budgets are taken again from the mean clock arrival, now that the
# tree is repaired and placed. Sign-off picks its reference register on the
# routed tree, and with the one picked before the tree's repair, inputs into
# E missed hold there by 10 ps at FF while the flow saw them met.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
source [file join [file dirname [info script]] scan_enable.tcl]
set_propagated_clock [all_clocks]

# REPAIR SETTINGS
# The layout tool's own settings for the repair, where the build gives any.
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
  source $::env(TOP_REPAIR_SETTINGS)
}
