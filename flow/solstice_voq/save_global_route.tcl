source [file join [file dirname [info script]] .. voq_port timing_summary.tcl]

write_def $::env(RESULTS_DIR)/5_1_grt.def

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
file delete $report
write_timing_summary $report "GLOBAL ROUTE"
