write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_5_place_dp.v

# PLACED TIMING
# The constraints carry the slow corner's 5% on-chip variation and 30 ps of
# uncertainty. The flow leaves scan_en free, so the functional paths are
# reported again with scan_en held low as in functional mode.
proc add_heading {report text} {
    set channel [open $report a]
    puts $channel "\n$text"
    close $channel
}

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
file delete $report
add_heading $report "FLOW CONSTRAINTS, SCAN_EN FREE"
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report

add_heading $report "FUNCTIONAL, SCAN_EN LOW"
set_case_analysis 0 [get_ports scan_en]
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 100 >> $report
unset_case_analysis [get_ports scan_en]

add_heading $report "SLEW, CAPACITANCE AND FANOUT"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SCAN ENABLE TREE
set block [ord::get_db_block]
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set scan_enables 0
while {[llength $level] > 0} {
    set next_level {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend next_level [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] == "SE"} {
                incr scan_enables
            }
        }
    }
    if {[llength $next_level] > 0} {
        incr depth
    }
    set level $next_level
}
add_heading $report "SCAN ENABLE TREE: $buffers buffers and inverters, $depth levels, $scan_enables SE pins"
