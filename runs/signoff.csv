name,figure,value
solstice_voq,bench_cycles,4739
solstice_voq,bench_desc_per_kcycle,1000
solstice_voq,bench_msg_per_kcycle,967
solstice_voq,cell_area_um2,5726.28
solstice_voq,core_area_um2,99253.1
solstice_voq,die_area_um2,101221
solstice_voq,excepted_endpoints,8
solstice_voq,exceptions,4
solstice_voq,hold_slack_ns,0.010162
solstice_voq,max_delays_ns,1
solstice_voq,period_ns,1
solstice_voq,power_mw,243.471
solstice_voq,setup_slack_ns,0.053487
solstice_voq,synth_cells,23437
solstice_voq,timed_endpoints,36176
solstice_voq,wire_length_um,467292
voq_port,bench_cycles,4739
voq_port,bench_desc_per_kcycle,1000
voq_port,bench_msg_per_kcycle,967
voq_port,cell_area_um2,2385.11
voq_port,core_area_um2,6635.42
voq_port,die_area_um2,9792.16
voq_port,excepted_endpoints,0
voq_port,exceptions,2
voq_port,hold_slack_ns,0.010735
voq_port,period_ns,1
voq_port,power_mw,29.3736
voq_port,setup_slack_ns,0.05904
voq_port,synth_cells,13789
voq_port,timed_endpoints,13416
voq_port,wire_length_um,117317
