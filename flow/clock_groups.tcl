foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

# PARTITION INSERTION
# A partition's registers sit behind its clock pin by the mean of the model's
# fastest and slowest register path at the slew seen at the pin.
proc liberty_values {text timing_type slew} {
  set arc [string map [list TYPE $timing_type] {timing_type : TYPE;.*?cell_rise\((\w+)\).*?values\("([^"]*)"\)}]
  if {![regexp $arc $text -> template values]} {
    error "no $timing_type table in the partition model"
  }
  regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\).*?index_1\("([^"]*)"\)}] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set y0 [lindex $values $i-1]
  return [expr {$y0 + ([lindex $values $i] - $y0) * ($slew - $x0) / ([lindex $index $i] - $x0)}]
}

set partition_text ""
if {[info exists ::env(REPORT_PARTITION_LIB)]} {
  set channel [open $::env(REPORT_PARTITION_LIB)]
  set partition_text [read $channel]
  close $channel
}

# ARRIVALS
# The late arrival, with the constraints' derate of 5%, as the port budgets see it.
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# GROUPS
# Registers go by the top module instance that holds them, gated ones apart.
proc group_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match DLL* $master]} {
    return lockup_latches
  }
  set module [lindex [split [string map {. /} $name] /] 0]
  if {![string match u_* $module]} {
    set module top_glue
  }
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return ${module}_gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $module
}

set arrivals {}
set slews {}
set partition_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    set arrival [arrival $pin]
    set slew [get_property $pin slew_max_rise]
    dict lappend arrivals partition_pins $arrival
    lappend partition_arrivals [list [lindex [$inst getLocation] 0] $arrival]
    if {$partition_text ne ""} {
      set insertion [expr {([liberty_values $partition_text min_clock_tree_path $slew] + \
                            [liberty_values $partition_text max_clock_tree_path $slew]) / 2}]
      dict lappend arrivals partition_registers [expr {$arrival + $insertion}]
    }
    continue
  }
  if {![regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set group [group_of $inst]
  dict lappend arrivals $group [arrival $pin]
  dict lappend slews $group [get_property $pin slew_max_rise]
}

# TRUNK HALVES
# The western four partitions hang on one half of the trunk, the eastern four
# on the other.
set partition_arrivals [lsort -integer -index 0 $partition_arrivals]
set half [expr {[llength $partition_arrivals] / 2}]
foreach side {west east} first [list 0 $half] last [list [expr {$half - 1}] end] {
  dict set arrivals partition_pins_$side [lmap pair [lrange $partition_arrivals $first $last] {lindex $pair 1}]
}

# REPORT
set all {}
dict for {group values} $arrivals {
  if {![string match partition* $group]} {
    lappend all {*}$values
  }
}
set channel [open $::env(REPORT_OUT) w]
puts $channel [format "%-28s %6s %8s %8s %8s %8s %8s" group count min mean max spread "max slew"]
foreach group [lsort [concat [dict keys $arrivals] all_registers]] {
  set values [expr {$group eq "all_registers" ? $all : [dict get $arrivals $group]}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set slew [expr {[dict exists $slews $group] ? [format %8.1f [tcl::mathfunc::max {*}[dict get $slews $group]]] : "-"}]
  puts $channel [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8s" $group [llength $values] $low $mean $high \
    [expr {$high - $low}] $slew]
}
close $channel
