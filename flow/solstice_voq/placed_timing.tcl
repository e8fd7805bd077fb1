# Slow corner for setup, with the on-chip variation of the SDC. The
# partitions are their timing models here, so only the top's own paths and
# those to and from the partitions' pins are timed. Functional mode, with
# scan_en held low, comes first, then the constraints as the flow reads them.
estimate_parasitics -placement

set channel [open $timing_report w]
puts $channel "FUNCTIONAL, SCAN_EN LOW"
close $channel
set_case_analysis 0 [get_ports scan_en]
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay max -format end -group_path_count 400 >> $timing_report
unset_case_analysis [get_ports scan_en]

set channel [open $timing_report a]
puts $channel "\nFLOW CONSTRAINTS, SCAN_EN FREE"
close $channel
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
