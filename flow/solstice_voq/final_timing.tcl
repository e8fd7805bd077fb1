source [file join [file dirname [info script]] .. voq_port timing_summary.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# PARASITICS BY CORNER
# The kit has one set of extraction rules. The file is read for each corner by
# name, so that the fast corner's hold is not timed on other wire values.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The port budgets count from the mean clock arrival on the routed tree, as
# at sign-off.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_final_timing.rpt
file delete $report
write_timing_summary $report "FINAL, EXTRACTED"
report_clock_skew >> $report
report_clock_skew -hold >> $report

# CLOCK BALANCE
# Midway arrivals, as the tree step and global route count them.
find_clock_branches
write_clock_balance $report "FINAL, EXTRACTED"
