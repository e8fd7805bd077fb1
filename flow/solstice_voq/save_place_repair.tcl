# SLEW AFTER REPAIR
# Timing repair drives some spine nets from one large buffer in the centre,
# which meets timing but leaves the partition pin above its slew limit. The
# plain repair mends those, and a second timing repair takes back what its
# buffers cost.
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# PLACED TIMING AFTER REPAIR
# This database, not the plain placement, is what the tree step reads.
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def
set timing_report $::env(REPORTS_DIR)/3_repaired_timing.rpt
source [file join [file dirname [info script]] placed_timing.tcl]
