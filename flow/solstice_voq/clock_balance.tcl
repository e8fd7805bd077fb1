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
    set top {}
    dict for {branch corners} $registers {
      set values [dict get $corners $corner]
      lappend top {*}$values
      puts $channel [format "  %-24s %5d registers %7.1f (%.1f to %.1f)" $branch [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $channel [format "  %-24s %5d registers %7.1f, %+.1f against the partitions" "all" [llength $top] \
      [mean $top] [expr {[mean $top] - [mean $all]}]]
  }
  close $channel
}

# GATED LEAVES
# The placer spreads the 16 registers of a clock gate over 20 to 110 um, so
# the gates and the leaf buffers below them see loads that differ by a factor
# of four, and the gated registers spread over 60 ps at SS. The gates are
# sized first, each to the size whose output arrival lies nearest the latest
# that the slowest gate reaches at its largest size, and then the leaves
# below them in the same way, by their registers' mean arrival. A size that
# leaves a clock pin with an edge slower than the limit is not taken.
proc load_arrivals {inst output} {
  set arrivals {}
  set slew 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend arrivals [get_property $pin arrival_max_rise]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  return [list [mean $arrivals] $slew]
}

proc size_to_target {insts output masters max_slew} {
  set db [ord::get_db]
  set choices {}
  set over 0
  foreach inst $insts {
    set original [$inst getMaster]
    set reached {}
    set within 0
    foreach name $masters {
      $inst swapMaster [$db findMaster $name]
      lassign [load_arrivals $inst $output] arrival slew
      if {$slew <= $max_slew || $name eq [lindex $masters end]} {
        lappend reached [list $name $arrival]
      }
      if {$slew <= $max_slew} {
        incr within
      }
    }
    if {$within == 0} {
      incr over
    }
    $inst swapMaster $original
    dict set choices $inst $reached
  }
  if {$over > 0} {
    utl::warn FLW 961 "$over of [llength $insts] take [lindex $masters end], whose clock edges still exceed\
      [format %.0f $max_slew] ps"
  }
  set target [tcl::mathfunc::max {*}[lmap reached [dict values $choices] {
    tcl::mathfunc::min {*}[lmap choice $reached {lindex $choice 1}]
  }]]
  set arrivals {}
  dict for {inst reached} $choices {
    set best [lindex [lsort -real -index 1 [lmap choice $reached {
      list [lindex $choice 0] [expr {abs([lindex $choice 1] - $target)}]
    }]] 0 0]
    $inst swapMaster [$db findMaster $best]
    lappend arrivals [lindex [load_arrivals $inst $output] 0]
  }
  return [list $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_gated_leaves {} {
  set block [ord::get_db_block]
  set gates {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_gate_leaf[0-9]+$} [$inst getName]]} {
      continue
    }
    lappend leaves $inst
    set gate $inst
    while {$gate eq $inst || [is_delay_cell $gate]} {
      foreach iterm [[[$gate findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate ni $gates} {
      lappend gates $gate
    }
  }
  set max_slew $::env(TOP_CLOCK_LEAF_SLEW)
  foreach inst [concat $gates $leaves] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  lassign [size_to_target $gates GCLK $::env(TOP_CLOCK_GATE_SIZES) $max_slew] target low high
  utl::info FLW 944 "[llength $gates] clock gates sized to [format %.1f $target] ps: leaf inputs\
    [format %.1f $low] to [format %.1f $high] ps"
  lassign [size_to_target $leaves Y $::env(TOP_CLOCK_LEAF_SIZES) $max_slew] target low high
  utl::info FLW 945 "[llength $leaves] gate leaves sized to [format %.1f $target] ps: register means\
    [format %.1f $low] to [format %.1f $high] ps"
  detailed_placement
  foreach inst [concat $gates $leaves] {
    $inst setPlacementStatus FIRM
  }
  foreach inst $leaves {
    $inst setDoNotTouch 1
  }
}

# TRIM AT GLOBAL ROUTE
# The tree step balances on placement estimates, and the routed top's
# registers came out 27 to 32 ps after the partitions' at SS all the same. At
# global route the estimates follow the routed layers, so each branch's delay
# cells, and the trunk's, are counted again there, and may also come out.
proc find_clock_branches {} {
  global clock_branch_of_net
  set ::clock_branches {}
  set ::clock_branch_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(west|centre|east)(_gates)?$} $name]} {
      lappend ::clock_branches $name
      set net [[$inst findITerm Y] getNet]
      lappend ::clock_branch_nets [$net getName]
      set clock_branch_of_net([$net getName]) $name
    }
  }
}

# The delay cells in front of a load pin, nearest the load last.
proc delay_chain {load} {
  set chain {}
  set net [$load getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_delay_cell $driver]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc remove_delay_chain {load} {
  set chain [delay_chain $load]
  if {[llength $chain] == 0} {
    return
  }
  set source [[[lindex $chain 0] findITerm A] getNet]
  set source_untouchable [$source isDoNotTouch]
  set load_inst [$load getInst]
  set untouchable [$load_inst isDoNotTouch]
  set nets [lmap inst $chain {[$inst findITerm Y] getNet}]
  foreach object [concat $source $load_inst $chain $nets] {
    $object setDoNotTouch 0
  }
  $load disconnect
  $load connect $source
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $load_inst setDoNotTouch $untouchable
  $source setDoNotTouch $source_untouchable
}

# The first cells of the trunk's two halves, whose delay cells delay every
# partition alike.
proc is_delay_cell {inst} {
  return [expr {[string match *_delay* [$inst getName]] &&
    [[$inst getMaster] getName] eq $::env(TOP_CLOCK_DELAY_CELL)}]
}

proc trunk_loads {} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet clk_root_net] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load $iterm
    while {[is_delay_cell [$load getInst]]} {
      foreach next [[[[$load getInst] findITerm Y] getNet] getITerms] {
        if {[$next isInputSignal]} {
          set load $next
        }
      }
    }
    if {[string match clk_trunk* [[$load getInst] getName]]} {
      lappend loads $load
    }
  }
  return $loads
}

# Every combination of counts within the given ranges, one per branch.
proc count_choices {ranges} {
  if {[llength $ranges] == 0} {
    return [list {}]
  }
  lassign [lindex $ranges 0] low high
  set choices {}
  foreach rest [count_choices [lrange $ranges 1 end]] {
    for {set count $low} {$count <= $high} {incr count} {
      lappend choices [concat $count $rest]
    }
  }
  return $choices
}

proc trim_clock_branches {} {
  set block [ord::get_db_block]
  find_clock_branches
  set corners $::env(CORNERS)
  set before [branch_means]

  # One delay cell's delay at each corner, from the cells in place
  foreach corner $corners {
    set delays {}
    foreach inst [$block getInsts] {
      if {[is_delay_cell $inst]} {
        set name [$inst getName]
        lappend delays [expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
      }
    }
    if {[llength $delays] == 0} {
      utl::error FLW 946 "no clock delay cell to measure at $corner"
    }
    dict set steps $corner [mean $delays]
  }

  # Arrivals with no delay cells. The west half of the trunk feeds the four
  # western partitions, the east half the others.
  set trunk [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [trunk_loads]]
  set half_counts [lmap load $trunk {llength [delay_chain $load]}]
  set trunk_count [lindex $half_counts 0]
  set partitions [partition_arrivals]
  set names [lsort -dictionary [dict keys $partitions]]
  set halves {}
  foreach name $names {
    lappend halves [expr {[llength $halves] < [llength $names] / 2 ? 0 : 1}]
  }
  set counts {}
  foreach branch $::clock_branches {
    dict set counts $branch [llength [delay_chain [[$block findInst $branch] findITerm A]]]
  }
  set bases {}
  foreach corner $corners {
    set step [dict get $steps $corner]
    set half_bases {{} {}}
    foreach name $names half $halves {
      lset half_bases $half end+1 [expr {[dict get $partitions $name $corner] - [lindex $half_counts $half] * $step}]
    }
    dict set bases $corner partitions [mean [concat {*}$half_bases]]
    dict set bases $corner half0 [mean [lindex $half_bases 0]]
    dict set bases $corner half1 [mean [lindex $half_bases 1]]
    foreach branch $::clock_branches {
      dict set bases $corner $branch [expr {[dict get $before $corner $branch] - [dict get $counts $branch] * $step}]
    }
  }

  # The trunk count, and each branch's, that bring the mean of the top's
  # registers nearest the partitions' at every corner. The worst branch's own
  # error counts as much, and each cell a little. Counted at a fifth, the
  # branches spread over 34 ps at SS once the spine rule had made C and E
  # faster, and the link inputs into W lost 12 ps of setup.
  set weights {}
  dict for {branch by_corner} [register_arrivals] {
    dict set weights $branch [llength [dict get $by_corner [lindex $corners 0]]]
  }
  set total [tcl::mathop::+ {*}[dict values $weights]]
  set best {}
  set branches $::clock_branches
  set ranges [lmap branch $branches {
    set low [expr {max(0, [dict get $counts $branch] - 4)}]
    list $low [expr {[dict get $counts $branch] + 4}]
  }]
  for {set trunk_new [expr {max(0, $trunk_count - 2)}]} {$trunk_new <= $trunk_count + 2} {incr trunk_new} {
    foreach choice [count_choices $ranges] {
      set mean_error 0
      set branch_error 0
      foreach corner $corners {
        set step [dict get $steps $corner]
        set target [expr {[dict get $bases $corner partitions] + $trunk_new * $step}]
        set sum 0
        foreach branch $branches count $choice {
          set arrival [expr {[dict get $bases $corner $branch] + $count * $step}]
          set sum [expr {$sum + [dict get $weights $branch] * $arrival}]
          set branch_error [expr {max($branch_error, abs($arrival - $target))}]
        }
        set mean_error [expr {max($mean_error, abs($sum / $total - $target))}]
      }
      set cost [expr {$mean_error + 1.0 * $branch_error + 0.01 * ($trunk_new + [tcl::mathop::+ {*}$choice])}]
      if {[dict size $best] == 0 || $cost < [dict get $best cost]} {
        set best [dict create cost $cost trunk $trunk_new counts [dict create {*}[concat {*}[lmap branch $branches count $choice {
          list $branch $count
        }]]] mean $mean_error]
      }
    }
  }

  # Each half of the trunk then gets the count that brings its own
  # partitions nearest the mean of the top's registers over every corner at
  # once. The spine's signal wires load the east half more than the west, and
  # a delay cell scales otherwise between corners than the wires do, so a
  # count rounded at one corner alone can leave a half far off at another.
  set top_means {}
  foreach corner $corners {
    set step [dict get $steps $corner]
    set sum 0
    foreach branch $branches {
      set arrival [expr {[dict get $bases $corner $branch] + [dict get $best counts $branch] * $step}]
      set sum [expr {$sum + [dict get $weights $branch] * $arrival}]
    }
    dict set top_means $corner [expr {$sum / $total}]
  }
  set half_new {}
  set half_errors {}
  foreach half {half0 half1} {
    set chosen {}
    for {set count 0} {$count <= [lindex [lsort -integer $half_counts] end] + 6} {incr count} {
      set error 0
      foreach corner $corners {
        set arrival [expr {[dict get $bases $corner $half] + $count * [dict get $steps $corner]}]
        set error [expr {max($error, abs($arrival - [dict get $top_means $corner]))}]
      }
      if {[llength $chosen] == 0 || $error < [lindex $chosen 1] - 1e-9} {
        set chosen [list $count $error]
      }
    }
    lappend half_new [lindex $chosen 0]
    lappend half_errors [format %.1f [lindex $chosen 1]]
  }

  # The error of the partitions' mean once each half has its own count
  set mean_error 0
  foreach corner $corners {
    set step [dict get $steps $corner]
    set sum 0
    foreach half $halves {
      set sum [expr {$sum + [dict get $bases $corner half$half] + [lindex $half_new $half] * $step}]
    }
    set mean_error [expr {max($mean_error, abs([dict get $top_means $corner] - $sum / [llength $halves]))}]
  }

  # New chains
  set ::clock_delay_cells {}
  foreach load $trunk count $half_counts count_new $half_new {
    if {$count_new != $count} {
      remove_delay_chain $load
      if {$count_new > 0} {
        delay_load [[$load getInst] getName]_trim $load $count_new
      }
    }
  }
  dict for {branch count} [dict get $best counts] {
    if {$count != [dict get $counts $branch]} {
      set load [[$block findInst $branch] findITerm A]
      remove_delay_chain $load
      if {$count > 0} {
        delay_load ${branch}_trim $load $count
      }
    }
  }
  utl::info FLW 947 "trunk delay cells [join $half_counts /] to [join $half_new /] (halves off the\
    top's mean by [join $half_errors /] ps at worst), mean error\
    [format %.1f $mean_error] ps, branches\
    [join [lmap branch $::clock_branches {format "%s %d to %d" $branch [dict get $counts $branch] \
    [dict get $best counts $branch]}] {, }]"
  detailed_placement
  foreach inst $::clock_delay_cells {
    $inst setPlacementStatus FIRM
  }
}
