# PARTITION INSERTION DELAY
# The partition's model gives the fastest and slowest register behind its
# clock pin as min_clock_tree_path and max_clock_tree_path, over the slew at
# the pin. Their mean is taken.
proc liberty_table {text timing_type} {
  set arc_pattern [string map [list TYPE $timing_type] \
    {timing_type : TYPE;.*?cell_rise\((\w+)\).*?values\("([^"]*)"\)}]
  if {![regexp $arc_pattern $text -> template values]} {
    utl::error FLW 940 "the partition model has no $timing_type table"
  }
  set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\).*?index_1\("([^"]*)"\)}]
  regexp $index_pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc partition_insertion {corner slew} {
  global partition_tables
  if {![info exists partition_tables($corner)]} {
    set key "[string toupper $corner]_LIB_FILES"
    set library [lsearch -inline -glob $::env($key) "*/$::env(TOP_PARTITION_CELL)_$corner.lib"]
    set channel [open $library]
    set text [read $channel]
    close $channel
    set partition_tables($corner) [list [liberty_table $text min_clock_tree_path] \
      [liberty_table $text max_clock_tree_path]]
  }
  lassign $partition_tables($corner) fastest slowest
  return [expr {([interpolate $fastest $slew] + [interpolate $slowest $slew]) / 2}]
}

# ARRIVALS
# Midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# The branch that a clock pin hangs on, found by walking up through the
# tree's buffers and clock gates.
proc branch_of {iterm} {
  global clock_branch_of_net
  set net [$iterm getNet]
  set walked {}
  set branch ""
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set name [$net getName]
    if {[info exists clock_branch_of_net($name)]} {
      set branch $clock_branch_of_net($name)
      break
    }
    lappend walked $name
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $walked {
    set clock_branch_of_net($name) $branch
  }
  return $branch
}

# {branch {corner {arrival ...}}} of every flip-flop of the top
proc register_arrivals {} {
  array set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set branch [branch_of [$inst findITerm CLK]]
    set pin [get_pins [$inst getName]/CLK]
    foreach corner $::env(CORNERS) {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        lappend found($branch,$corner) $arrival
      }
    }
  }
  set arrivals {}
  foreach key [lsort [array names found]] {
    lassign [split $key ,] branch corner
    dict set arrivals $branch $corner $found($key)
  }
  return $arrivals
}

# {partition {corner arrival}} of the partitions' registers
proc partition_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(TOP_PARTITION_CELL)"] \
                 -filter "lib_pin_name == clk"] {
    set slew [get_property $pin slew_max_rise]
    foreach corner $::env(CORNERS) {
      set arrival [clock_arrival $pin $corner]
      dict set arrivals [get_full_name [get_property $pin instance]] $corner \
        [expr {$arrival + [partition_insertion $corner $slew]}]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {corner {branch mean}}, with "partitions" for the target
proc branch_means {} {
  set means {}
  dict for {branch corners} [register_arrivals] {
    dict for {corner values} $corners {
      dict set means $corner $branch [mean $values]
    }
  }
  set targets {}
  dict for {partition corners} [partition_arrivals] {
    dict for {corner arrival} $corners {
      dict lappend targets $corner $arrival
    }
  }
  dict for {corner values} $targets {
    dict set means $corner partitions [mean $values]
  }
  return $means
}

# DELAY CELLS
# A chain of buffers is put in front of one load pin, at the place of its
# cell, so that the cell that drove the pin still drives the long wire. The
# chain is left untouchable like the rest of the trunk.
proc delay_load {name load count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_CELL)]
  set load_inst [$load getInst]
  lassign [$load_inst getLocation] x y
  set source [$load getNet]
  $source setDoNotTouch 0
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_delay$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_delay${index}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    lappend ::clock_delay_cells $inst
  }
  set untouchable [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  $load disconnect
  $load connect $net
  $load_inst setDoNotTouch $untouchable
  foreach changed [list $source $net] {
    if {[$changed getName] ni $::clock_branch_nets} {
      $changed setDoNotTouch 1
    }
  }
  global_connect
}

# BALANCE
# The first round works at the first corner (SS) with a guess of one cell's
# delay. The trunk is delayed in front of the first cell of each half, by the
# same count, when a branch is later than the partitions on its own. The
# second round measures what a cell gave at each corner, and adds to each
# branch the count that leaves the smaller of the worst relative errors over
# the corners. Delay cells scale more between SS and FF than the trunk's
# wires and the partitions' trees, so one count cannot meet both.
proc balance_clock_branches {} {
  set block [ord::get_db_block]
  set first_corner [lindex $::env(CORNERS) 0]
  set step $::env(TOP_CLOCK_DELAY_STEP)

  set before [branch_means]
  set means [dict get $before $first_corner]
  set target [dict get $means partitions]
  set latest [tcl::mathfunc::max {*}[dict values [dict remove $means partitions]]]
  if {$latest > $target + $step / 2} {
    set count [expr {int(round(($latest - $target) / $step))}]
    foreach iterm [[$block findNet clk_root_net] getITerms] {
      set load_name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match clk_trunk* $load_name]} {
        delay_load ${load_name}_trunk $iterm $count
      }
    }
    utl::info FLW 941 "trunk delayed by $count cells: partitions at [format %.1f $target] ps,\
      latest branch at [format %.1f $latest] ps"
    set target $latest
  }
  set added {}
  dict for {branch arrival} [dict remove $means partitions] {
    set count [expr {int(round(($target - $arrival) / $step))}]
    if {$count > 0} {
      delay_load ${branch}_first [[$block findInst $branch] findITerm A] $count
      dict set added $branch $count
    }
  }
  estimate_parasitics -placement

  # Delay of one cell at each corner
  set after [branch_means]
  foreach corner $::env(CORNERS) {
    set gained {}
    dict for {branch count} $added {
      set change [expr {[dict get $after $corner $branch] - [dict get $before $corner $branch]}]
      lappend gained [expr {$change / $count}]
    }
    dict set steps $corner [expr {[llength $gained] > 0 ? [mean $gained] : $step}]
    utl::info FLW 943 "one delay cell gives [format %.1f [dict get $steps $corner]] ps at $corner"
  }

  foreach branch [dict keys [dict remove [dict get $after $first_corner] partitions]] {
    set best_count 0
    set best_error ""
    for {set count 0} {$count <= 4} {incr count} {
      set worst 0
      foreach corner $::env(CORNERS) {
        set partitions [dict get $after $corner partitions]
        set error [expr {[dict get $after $corner $branch] + $count * [dict get $steps $corner] - $partitions}]
        set worst [expr {max($worst, abs($error) / $partitions)}]
      }
      if {$best_error eq "" || $worst < $best_error} {
        set best_error $worst
        set best_count $count
      }
    }
    if {$best_count > 0} {
      delay_load ${branch}_second [[$block findInst $branch] findITerm A] $best_count
    }
    set errors [lmap corner $::env(CORNERS) {
      format "%s %+.1f" $corner [expr {[dict get $after $corner $branch] - [dict get $after $corner partitions]}]
    }]
    utl::info FLW 942 "$branch: [join $errors {, }] ps against the partitions, $best_count more cells"
  }
  estimate_parasitics -placement
}

# REPORT
proc write_clock_balance {report title} {
  set channel [open $report a]
  puts $channel "\nCLOCK ARRIVAL AT THE REGISTERS (ps): $title"
  set registers [register_arrivals]
  set partitions [partition_arrivals]
  foreach corner $::env(CORNERS) {
    set all {}
    dict for {partition corners} $partitions {
      lappend all [dict get $corners $corner]
    }
    puts $channel [format "%s: partition registers %.1f (%.1f to %.1f)" $corner [mean $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    dict for {branch corners} $registers {
      set values [dict get $corners $corner]
      puts $channel [format "  %-24s %5d registers %7.1f (%.1f to %.1f)" $branch [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $channel
}
