source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. voq_port timing_summary.tcl]

# BRANCH DELAYS
# Each register branch is delayed, by buffers in front of its first cell,
# until its registers' mean arrival meets that of the partitions' registers.
# A branch that is later than the partitions on its own delays the trunk
# instead, ahead of its split.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $report
write_clock_balance $report "TREE AS BUILT"

balance_gated_leaves
estimate_parasitics -placement
write_clock_balance $report "GATED LEAVES SIZED"

set ::clock_delay_cells {}
balance_clock_branches
detailed_placement
foreach inst $::clock_delay_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
write_clock_balance $report "BRANCHES DELAYED"

# CONSTRAINTS WITH THE TREE
# With ::clock_tree_built set, the SDC takes every port budget from the mean
# clock arrival at the registers. The flow has dropped SDC_FILE by now, so the
# file comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
source [file join [file dirname [info script]] scan_enable.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_summary $report "BEFORE REPAIR"

# REPAIR
# Setup alone is repaired here. Hold waits for global route, where the clock's
# delay cells are counted again and the estimates follow extraction.
if {[info exists ::env(TOP_REPAIR_SETTINGS)]} {
  source $::env(TOP_REPAIR_SETTINGS)
}
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_timing_summary $report "AFTER REPAIR"
write_clock_balance $report "AFTER REPAIR"

write_def $::env(RESULTS_DIR)/4_cts.def
