# Slow corner, with the on-chip variation of the SDC. The partitions are
# their timing models here, so only the top's own paths and those to and
# from the partitions' pins are timed.
estimate_parasitics -placement

report_tns > $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay max -format end -group_path_count 400 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
