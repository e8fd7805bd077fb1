set out $::env(FLAT_OUT)
set results [open $out/results.tsv w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP)
result time_unit [sta::time_ui_sta 1]

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {![llength $partitions]} {
  error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
result partitions {*}$partitions

# ANALYSIS
# Settings that change delays come first, so that the delays are computed
# once, when the constraints ask for the clock arrival.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The partition's own constraints derate its register files and route table
# by 10%, since they have a typical view only. The top's constraints do not
# reach them, so the derate is repeated here.
foreach macro $::env(FLAT_TYPICAL_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PARASITICS
# With early parasitics the normal files are read as the late set, and both
# sets are given to a scene of their own. This timer leaves the default scene
# unannotated when read_spef is given -min or -max alone.
set early_top [expr {[info exists ::env(FLAT_TOP_SPEF_EARLY)] ? $::env(FLAT_TOP_SPEF_EARLY) : ""}]
if {$early_top eq ""} {
  set spef_names {{}}
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_BLOCK_SPEF)
  }
} else {
  set spef_names {late early}
  foreach {name top block} [list late $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) \
                              early $early_top $::env(FLAT_BLOCK_SPEF_EARLY)] {
    read_spef -name $name $top
    foreach partition $partitions {
      read_spef -name $name -path $partition $block
    }
  }
  define_scene bound -mode default -liberty $::env(FLAT_LIBS) -spef_min early -spef_max late
  result scenes {*}[get_scenes *]
}

# An output that drives nothing needs no parasitics.
foreach name $spef_names {
  # The report command is built here because with_output_to_variable runs its
  # body in another scope and returns no text when a variable there is unset.
  set command [list report_parasitic_annotation -report_unannotated]
  if {$name ne ""} {
    lappend command -name $name
  }
  with_output_to_variable annotation $command
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report for the set '$name'"
  }
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> pin]} {
      continue
    }
    set driver [get_pins -quiet $pin]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $pin]
    }
    if {$net in {{} NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      result unannotated [string trim "$kind $name"] $pin [get_full_name $net]
    }
  }
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its own
# registers. Flat, the partitions' registers would join that mean, so each
# time the arrival helper is sourced, its register list is cut down to the top.
proc top_registers_only {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set top [sta::top_instance]
    dict map {clock pins} [all_latencies $skip] {
      dict filter $pins script {pin corners} { expr {[[$pin instance] parent] eq $top} }
    }
  }
}
trace add execution source leave top_registers_only

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# REGISTERS
set counts [dict create top 0]
foreach partition $partitions {
  dict set counts $partition 0
}
foreach pin [all_registers -clock_pins] {
  set parent [[$pin instance] parent]
  if {$parent eq [sta::top_instance]} {
    dict incr counts top
  } else {
    dict incr counts [get_full_name $parent]
  }
}
dict for {level count} $counts {
  result registers $level $count
}

# PATHS
# Setup and hold are searched together, once for all paths and once for the
# paths through a partition's pins.
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
set side [dict get {setup max hold min {setup hold} min_max} $::env(FLAT_CHECKS)]
foreach {scope through} [list all {} crossing [list -through $boundary]] {
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATH_COUNT) -sort_by_slack {*}$through \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 4 > $out/$scope.rpt
  result report $scope $out/$scope.rpt
}

result done
close $results
