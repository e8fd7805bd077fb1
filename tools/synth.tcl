# SETTINGS
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Cell libraries come first because the first file sets the units. The macros
# have typical views only and are read last.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}

# CELL CHOICE
# Only DFFHQNx1 to x3 are left as flip-flops, because each has an SDFH scan
# twin with the same QN output. DFFHQx4 has none. No scan flop has an
# asynchronous reset either, so DFFASRHQNx1 is barred in the partition and
# left to the top's reset synchronizer.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
if {$top eq "voq_port"} {
    lappend barred DFFASRHQN*
}
set_dont_use $barred

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)

# The top's cells keep the path of their module, which the floorplan fences
# by. Logic is still optimised across the module borders.
# The link intake keeps its border, so that it forms its own sweep stall from
# the banks' deadlines. Optimised across, its stall and the sweep's became one
# gate in the centre, on a path from the west end to the centre and back.
if {$top eq "solstice_voq"} {
    set_keep_hierarchy -all -across link_intake
}

# CONSTRAINTS
# An SDC that sources another file is read with that file's folder open.
set sdc_options {}
set channel [open $::env(SYNTH_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
        set sdc_options [list -read_dir [file dirname $sourced]]
    }
}
close $channel
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Synthesis builds for 5% more cell delay than layout's on-chip variation, to
# leave room for what placement loses. Macro derates of the SDC still hold.
set_timing_derate -late -cell_delay 1.10

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# NETLIST
if {$top eq "solstice_voq"} {
    write_netlist -flat -paths $out_dir/$top.v
} else {
    write_netlist $out_dir/$top.v
}
write_register_record $out_dir/$top.registers.tsv

# REPORTS
report_results         > $out_dir/results.txt
report_estimate        > $out_dir/estimate.txt
report_cell_usage      > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt

# CELL COUNTS
set counts [dict create cells 0 macros 0 flops 0 clock_gates 0 R 0 L 0 SL 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fake* $master] || $master in $blackboxes} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr counts flops
    }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {max(1, [dict get $counts cells])}]
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-12s %8d" cells [dict get $counts cells]]
puts $report [format "%-12s %8d" flops [dict get $counts flops]]
puts $report [format "%-12s %8d" clock_gates [dict get $counts clock_gates]]
puts $report [format "%-12s %8d" macros [dict get $counts macros]]
puts $report [format "%-12s %10.1f" area_um2 [dict get $counts area]]
foreach {flavour name} {R rvt L lvt SL slvt} {
    set count [dict get $counts $flavour]
    puts $report [format "%-12s %8d %6.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
close $report
