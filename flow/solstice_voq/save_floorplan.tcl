# SUPPLY CHECK
# Every strap must reach the M9 mesh, partitions' M6 pins included.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
