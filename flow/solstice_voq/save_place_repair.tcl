# PLACED TIMING AFTER REPAIR
# This step only reports. The tree step starts again from 3_place.odb.
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def
set timing_report $::env(REPORTS_DIR)/3_repaired_timing.rpt
source [file join [file dirname [info script]] placed_timing.tcl]
