source [file join [file dirname [info script]] .. voq_port timing_summary.tcl]

source [file join [file dirname [info script]] hold_recovery.tcl]

# HOLD RECOVERY
global_route -start_incremental
lassign [recover_hold_buffers $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(TOP_HOLD_SPARE)] \
  hold_buffers removed refused
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 960 "$removed of $hold_buffers hold buffers removed, $refused refused by the layout tool"

write_def $::env(RESULTS_DIR)/5_1_grt.def

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
file delete $report
write_timing_summary $report "GLOBAL ROUTE"
