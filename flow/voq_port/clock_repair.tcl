source [file join [file dirname [info script]] timing_summary.tcl]

# CONSTRAINTS WITH THE TREE
# With ::clock_tree_built set, the SDC takes every port budget from the mean
# clock arrival at the registers. The flow has dropped SDC_FILE by now, so the
# file comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
file delete $report
write_timing_summary $report "BEFORE REPAIR"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_timing_summary $report "AFTER REPAIR"

# MACRO CLOCKS
# Each macro clock pin sits behind its own clock gate. Its arrival is given
# against the mean arrival at the registers, at each corner.
source /opt/signoff/sdc.tcl
set channel [open $report a]
puts $channel "\nMACRO CLOCK PINS AGAINST THE MEAN REGISTER ARRIVAL (ps)"
foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival clk $corner]
    puts $channel [format "%s: mean register arrival %.1f" $corner $mean]
    foreach pin [get_pins -quiet {*/clk */rclk */wclk}] {
        if {![string match fake* [get_property [$pin instance] ref_name]]} {
            continue
        }
        set text [with_output_to_variable arrival {report_arrival -scene $corner $pin}]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            puts $channel [format "  %-48s %+6.1f" [get_full_name $pin] [expr {($early + $late) / 2.0 - $mean}]]
        }
    }
}
close $channel
report_clock_skew >> $report
report_clock_skew -hold >> $report

write_def $::env(RESULTS_DIR)/4_cts.def
