# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}

# LAYOUT FILES
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_5_place_dp.v

# PLACED TIMING
set timing_report $::env(REPORTS_DIR)/3_placed_timing.rpt
source [file join [file dirname [info script]] placed_timing.tcl]

# REGION USE
# Cells within each region's box against its area, and what the repair steps
# left in the spine and channels.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
lappend boxes [list total [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set report $::env(REPORTS_DIR)/3_regions.rpt
set out [open $report w]
foreach entry $boxes {
  lassign $entry name x0 y0 x1 y1
  set area 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  dict set region_area $name $area
  dict set region_count $name $count
  if {$name ne "total"} {
    puts $out [format "%-8s %6d cells %9.1f um2 %9.1f um2 box  utilization %.3f" $name $count \
      [expr {$area / 1e6}] [expr {($x1 - $x0) * ($y1 - $y0) / 1e6}] \
      [expr {double($area) / (($x1 - $x0) * ($y1 - $y0))}]]
  }
}
set outside_count [dict get $region_count total]
set outside_area [dict get $region_area total]
foreach entry [lrange $boxes 0 end-1] {
  set name [lindex $entry 0]
  incr outside_count -[dict get $region_count $name]
  incr outside_area -[dict get $region_area $name]
}
puts $out [format "%-8s %6d cells %9.1f um2" outside $outside_count [expr {$outside_area / 1e6}]]
close $out
puts [exec cat $report]
