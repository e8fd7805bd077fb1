# SETTINGS
# ECO_EDIT = 0 only reports, and ECO_CORNERS then names the corners to load.
# The edits need both corners in one session, which drops the fast library's
# extra XOR2xp5 and XNOR2xp5 arcs (STA-1122), so the padded layout is timed
# again one corner a session.
foreach variable {ECO_DB ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SPEF_LATE ECO_SPEF_EARLY ECO_SDC ECO_REPORT
                  ECO_HOLD_TARGET ECO_SETUP_FLOOR ECO_PARTITION_SETUP_FLOOR ECO_CELLS ECO_EDIT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
if {$::env(ECO_EDIT)} {
  foreach variable {ECO_OUT_DB ECO_OUT_DEF ECO_DRC_REPORT ECO_MAX_ROUNDS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  set corners {slow fast}
} else {
  set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
}
set hold_target [expr {double($::env(ECO_HOLD_TARGET))}]
set setup_floor [expr {double($::env(ECO_SETUP_FLOOR))}]
set partition_setup_floor [expr {double($::env(ECO_PARTITION_SETUP_FLOOR))}]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# DESIGN AND TIMING
# Early arrivals read the bound's early parasitics, late ones its late
# parasitics.
read_db $::env(ECO_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([expr {$corner eq "slow" ? "ECO_SLOW_LIBS" : "ECO_FAST_LIBS"}]) {
    read_liberty -corner $corner $lib
  }
}
set_operating_conditions -analysis_type on_chip_variation
foreach corner $corners {
  read_spef -corner $corner -min $::env(ECO_SPEF_EARLY)
  read_spef -corner $corner -max $::env(ECO_SPEF_LATE)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_iterm {name} {
  set cut [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

# A delay cell may go in front of an input of one of the top's standard
# cells, off the clock network and on a net that no port drives.
proc paddable {name} {
  set iterm [pin_iterm $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    return 0
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  return [expr {![sta::is_clock [get_pins $name]]}]
}

proc end_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

# Hold slack of an end at each corner, and the path at the worst of them.
proc end_slacks {end} {
  set slacks {}
  set worst {}
  foreach corner $::corners {
    set path [find_timing_paths -corner $corner -path_delay min -to $end]
    if {[llength $path] != 1} {
      error "no hold path to [get_full_name $end] at $corner"
    }
    set slack [get_property $path slack]
    dict set slacks $corner $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $path]
    }
  }
  return [list $slacks [lindex $worst 1]]
}

proc worst_of {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# The top's register inputs and output ports below the target at any corner,
# worst first, as a flat list of name and slack.
proc failing_ends {target} {
  set ends {}
  foreach corner $::corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target] {
      set end [get_property $path endpoint]
      set name [get_full_name $end]
      if {[dict exists $ends $name]} {
        continue
      }
      if {[get_ports -quiet $name] eq ""} {
        set iterm [pin_iterm $name]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
      }
      dict set ends $name [worst_of [lindex [end_slacks $end] 0]]
    }
  }
  return [concat {*}[lsort -real -index 1 [lmap {name slack} $ends {list $name $slack}]]]
}

proc pin_value {name property} {
  set value [get_property [get_pins $name] $property]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# Setup slack through a pin, the worse of its edges and corners.
proc setup_through {name} {
  set values {}
  foreach property {slack_max_rise slack_max_fall} {
    set value [pin_value $name $property]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_worst {title} {
  note "\n$title"
  foreach corner $::corners {
    foreach kind {min max} {
      # One path for each path group; the worst of them is reported.
      set path {}
      foreach candidate [find_timing_paths -corner $corner -path_delay $kind] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      if {$path eq ""} {
        error "no $kind path at $corner"
      }
      note [format "%-5s %-5s %9.2f  %s -> %s" $corner [expr {$kind eq "min" ? "hold" : "setup"}] \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
  set ends [failing_ends $::hold_target]
  note "[expr {[llength $ends] / 2}] of the top's own ends (registers and outputs) below the hold target\
        of $::hold_target ps at [join $::corners { and }]"
  foreach {name slack} [lrange $ends 0 19] {
    note [format "  %9.2f  %s" $slack $name]
  }
  return [expr {[llength $ends] / 2}]
}

note "Hold ECO: target $hold_target ps of hold, setup floor $setup_floor ps, cells $::env(ECO_CELLS)"
set before [report_worst [expr {$::env(ECO_EDIT) ? "BEFORE" : "AS LAID OUT"}]]
if {!$::env(ECO_EDIT)} {
  close $report
  exit
}

# DELAY CELLS
# The cells are listed from the smallest delay up. Each one's delays are
# measured in place, on the first pin to be padded, and that cell is taken out
# again before the rounds start.
set cells $::env(ECO_CELLS)
set delays {}

proc insert_cell {pin cell} {
  set iterm [pin_iterm $pin]
  lassign [[$iterm getInst] getLocation] x y
  return [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -buffer_name hold_eco -net_name hold_eco_net -location [list [expr {double($x) / $::dbu}] \
    [expr {double($y) / $::dbu}]]]]
}

# Delay from input to output on the worst path through the cell, for a
# corner and early (min) or late (max) arrival.
proc path_delay {inst corner kind} {
  set path [find_timing_paths -corner $corner -path_delay $kind -through [get_pins $inst/A]]
  if {[llength $path] != 1} {
    error "no $kind path through $inst at $corner"
  }
  set arrivals {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$inst/A" || $name eq "$inst/Y"} {
      dict set arrivals $name [get_property $point arrival]
    }
  }
  if {[dict size $arrivals] != 2} {
    error "the $kind path at $corner does not pass $inst"
  }
  return [expr {[dict get $arrivals $inst/Y] - [dict get $arrivals $inst/A]}]
}

proc calibrate {pin} {
  set inst [insert_cell $pin [lindex $::cells 0]]
  foreach cell $::cells {
    replace_cell [get_cells $inst] $cell
    set measured [list [path_delay $inst slow max] [path_delay $inst slow min] [path_delay $inst fast min]]
    dict set ::delays $cell $measured
    note [format "  delay of %s at %s: %.2f ps late and %.2f ps early at SS, %.2f ps early at FF" \
            $cell $pin {*}$measured]
  }
  if {$inst eq ""} {
    error "no calibration cell at $pin"
  }
  remove_buffers $inst
  if {[$::block findInst $inst] ne "NULL"} {
    error "the calibration cell $inst could not be taken out"
  }
  dict set ::touched [[[pin_iterm $pin] getNet] getName] 1
}

# Setup pays the late delay at SS, and hold gains the early delays.
proc covers {cell need_slow need_fast} {
  lassign [dict get $::delays $cell] late early_slow early_fast
  return [expr {$early_slow >= $need_slow && $early_fast >= $need_fast}]
}

# The smallest cell that covers the need within the setup room, else the
# largest that the room allows.
proc choose_cell {need_slow need_fast room} {
  set fitting {}
  foreach cell $::cells {
    if {$room - [lindex [dict get $::delays $cell] 0] < $::setup_floor} {
      continue
    }
    set fitting $cell
    if {[covers $cell $need_slow $need_fast]} {
      return $cell
    }
  }
  return $fitting
}

# SETUP RECOVERY
# The flow's hold repair pads the inputs for the bound's hold cost, and on
# some link inputs it leaves more delay than the bound's setup affords. On the
# worst setup path of each end below the setup floor at SS, the flow's hold
# buffers come out, the slowest first, where the hold through each, less its
# own early delay, keeps the target and a spare of 3 ps at both corners.
# Slacks are read again after each removal.
proc hold_room {inst} {
  set room 1e9
  foreach corner $::corners {
    set path [find_timing_paths -corner $corner -path_delay min -through [get_pins $inst/A]]
    if {[llength $path] != 1} {
      return -1e9
    }
    set room [expr {min($room, [get_property $path slack] - [path_delay $inst $corner min])}]
  }
  return $room
}

# A path that ends in a partition pays the bound on the partition's clock
# too, which its model leaves out, so such ends keep a floor of their own.
proc end_floor {end} {
  if {[get_ports -quiet [get_full_name $end]] eq ""} {
    set iterm [pin_iterm [get_full_name $end]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      return $::partition_setup_floor
    }
  }
  return $::setup_floor
}

proc flow_hold_buffers {path} {
  set arrivals {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/(A|Y)$} $name -> inst pin]} {
      dict set arrivals $inst $pin [get_property $point arrival]
    }
  }
  set buffers {}
  dict for {inst pins} $arrivals {
    if {[dict size $pins] == 2} {
      lappend buffers [list $inst [expr {[dict get $pins Y] - [dict get $pins A]}]]
    }
  }
  return [lsort -real -decreasing -index 1 $buffers]
}

# Setup slack of an end at SS.
proc end_setup {end} {
  return [get_property [find_timing_paths -corner slow -path_delay max -to $end] slack]
}

# The ends below the higher of the two setup floors at SS. Each is read again
# when its turn comes, since earlier edits move it.
proc setup_short_ends {} {
  return [lmap path [find_timing_paths -corner slow -path_delay max -group_path_count 10000 \
                       -endpoint_path_count 1 -slack_max [expr {max($::setup_floor, $::partition_setup_floor)}]] {
    get_property $path endpoint
  }]
}

global_route -start_incremental
set touched {}

# PORT BUFFERS
# The repairs of the tree step can take out a buffer that placement's repair
# put on a port, where the buffer was not yet held (ahb_haddr[9] lost its
# own). A port left without a buffer gets one at its pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                  [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set inst [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [get_pins $loads] -location $location \
                -buffer_name port_buffer -net_name port_buffer_net]
  } else {
    set inst [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -location $location \
                -buffer_name port_buffer -net_name port_buffer_net]
  }
  set dbinst [$block findInst [get_full_name $inst]]
  foreach iterm [$dbinst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend port_buffers [get_full_name $inst]
  note "port buffer: [get_full_name $inst] on [$bterm getName]"
}
note "[llength $port_buffers] ports given a buffer"

set recovered 0
set spare 3.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set removed_now 0
  foreach end [setup_short_ends] {
    if {[end_setup $end] >= [end_floor $end]} {
      continue
    }
    foreach candidate [flow_hold_buffers [find_timing_paths -corner slow -path_delay max -to $end]] {
      lassign $candidate inst delay
      set dbinst [$block findInst $inst]
      if {$dbinst eq "NULL" || [$dbinst isDoNotTouch]} {
        continue
      }
      set room [hold_room $inst]
      if {$room < $hold_target + $spare} {
        continue
      }
      set nets [list [[[$dbinst findITerm A] getNet] getName] [[[$dbinst findITerm Y] getNet] getName]]
      remove_buffers $inst
      if {[$block findInst $inst] ne "NULL"} {
        error "the hold buffer $inst could not be taken out"
      }
      foreach net $nets {
        dict set touched $net 1
      }
      incr recovered
      incr removed_now
      set slack [end_setup $end]
      note [format "setup recovery: %s out (%.2f ps late at SS, hold room %.2f ps), %s now %.2f ps" \
              $inst $delay $room [get_full_name $end] $slack]
      if {$slack >= [end_floor $end]} {
        break
      }
    }
  }
  if {$removed_now == 0} {
    break
  }
}
note "$recovered hold buffers of the flow taken out for setup"

# THRESHOLD SWAP
# Where an end stays below the setup floor, the RVT and LVT cells on its worst
# path take their SLVT twins, the slowest first, each kept only where the
# hold through it keeps the target at both corners. The twins share the
# layout, so no wire changes.
proc hold_through {inst} {
  set worst 1e9
  foreach corner $::corners {
    set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    foreach path [find_timing_paths -corner $corner -path_delay min -through $outputs] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# A swap that leaves hold below the target is kept where every such path
# ends at a register input of the top with ample setup slack, which the
# padding below then mends (a scan input behind a register of the
# configuration request, say).
proc paddable_after {inst} {
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  foreach corner $::corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -through $outputs \
                    -group_path_count 50 -endpoint_path_count 1 -slack_max $::hold_target] {
      set end [get_full_name [get_property $path endpoint]]
      if {[get_ports -quiet $end] ne "" || ![paddable $end] || [setup_through $end] < $::setup_floor + 50} {
        return 0
      }
    }
  }
  return 1
}

proc slow_cells {path} {
  set arrivals {}
  set previous ""
  set cells {}

  # The launching register: the path starts at its output, so its delay is
  # that output's arrival less the arrival at its clock pin.
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set cut [string last / $start_name]
  if {$cut >= 0 && [get_ports -quiet $start_name] eq ""} {
    set start_inst [string range $start_name 0 [expr {$cut - 1}]]
    set clock_arrival ""
    foreach pin [get_pins -of_objects [get_cells $start_inst] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock_arrival [pin_value [get_full_name $pin] arrival_max_rise]
      }
    }
    set first [lindex [get_property $path points] 0]
    if {$clock_arrival ne ""} {
      lappend cells [list $start_inst [expr {[get_property $first arrival] - $clock_arrival}]]
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} {
      set previous ""
      continue
    }
    set inst [string range $name 0 [expr {$cut - 1}]]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [lindex $previous 0] eq $inst} {
      lappend cells [list $inst [expr {$arrival - [lindex $previous 1]}]]
    }
    set previous [list $inst $arrival]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

set swapped 0
foreach end [setup_short_ends] {
  if {[end_setup $end] >= [end_floor $end]} {
    continue
  }
  foreach candidate [slow_cells [find_timing_paths -corner slow -path_delay max -to $end]] {
    lassign $candidate inst delay
    set dbinst [$block findInst $inst]
    if {$dbinst eq "NULL" || [$dbinst isDoNotTouch] || [[$dbinst getMaster] isBlock]} {
      continue
    }
    set master [[$dbinst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    if {[get_lib_cells -quiet */${stem}SL] eq ""} {
      continue
    }
    replace_cell [get_cells $inst] ${stem}SL
    if {[hold_through $inst] < $hold_target && ![paddable_after $inst]} {
      replace_cell [get_cells $inst] $master
      continue
    }
    incr swapped
    set slack [end_setup $end]
    note [format "threshold swap: %s %s to SLVT (%.2f ps at SS), %s now %.2f ps" \
            $inst $master $delay [get_full_name $end] $slack]
    if {$slack >= [end_floor $end]} {
      break
    }
  }
}
note "$swapped cells swapped to SLVT for setup"
report_worst "AFTER SETUP RECOVERY, ESTIMATED (changed nets unextracted)"

# PADDING
set inserted {}
set unfixed {}
for {set round 1} {$round <= $::env(ECO_MAX_ROUNDS)} {incr round} {
  set ends [failing_ends $hold_target]
  if {![llength $ends]} {
    break
  }
  set padded {}
  set added 0
  foreach {end worst} $ends {
    lassign [end_slacks [end_object $end]] slacks path
    if {[worst_of $slacks] >= $hold_target} {
      continue
    }

    # Candidate pins along the path from its start, each with its setup room.
    # A pin padded in this round leaves the end to the next round.
    set candidates {}
    set shared 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $padded $name]} {
        set shared 1
        break
      }
      if {[paddable $name]} {
        lappend candidates [list $name [setup_through $name]]
      }
    }
    if {$shared} {
      continue
    }
    if {![llength $candidates]} {
      dict set unfixed $end "no pin to pad"
      continue
    }
    if {![dict size $delays]} {
      calibrate [lindex [lindex [lsort -real -decreasing -index 1 $candidates] 0] 0]
    }

    # The pin nearest the start whose room takes a cell that covers the
    # need, so that the ends behind it share the cell; else the pin with the
    # most room.
    set need_slow [expr {$hold_target - [dict get $slacks slow]}]
    set need_fast [expr {$hold_target - [dict get $slacks fast]}]
    set chosen {}
    foreach candidate $candidates {
      lassign $candidate pin room
      set cell [choose_cell $need_slow $need_fast $room]
      if {$cell ne "" && [covers $cell $need_slow $need_fast]} {
        set chosen [list $pin $room $cell]
        break
      }
    }
    if {$chosen eq ""} {
      lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] pin room
      set chosen [list $pin $room [choose_cell $need_slow $need_fast $room]]
    }
    lassign $chosen pin room cell
    if {$cell eq ""} {
      dict set unfixed $end [format "setup room %.2f ps at %s" $room $pin]
      continue
    }
    set inst [insert_cell $pin $cell]
    dict set unfixed $end ""
    dict set padded $pin 1
    lappend inserted $inst
    dict set touched [[[pin_iterm $pin] getNet] getName] 1
    dict set touched [[[[$block findInst $inst] findITerm A] getNet] getName] 1
    incr added
    note [format "round %d: %s %s before %s, slack %.2f / %.2f ps, setup room %.2f ps (%s)" \
            $round $inst $cell $pin [dict get $slacks slow] [dict get $slacks fast] $room $end]
  }
  if {$added == 0} {
    break
  }
}

foreach {end reason} $unfixed {
  if {$reason ne ""} {
    set slacks [lindex [end_slacks [end_object $end]] 0]
    if {[worst_of $slacks] < $hold_target} {
      note [format "left: %s at %.2f / %.2f ps: %s" $end [dict get $slacks slow] [dict get $slacks fast] $reason]
    }
  }
}
set after [report_worst "AFTER, ESTIMATED (new nets unextracted)"]
note "[llength $inserted] delay cells inserted"

# PLACEMENT
# The new cells are placed near their loads with every other cell held, and
# the nets whose pins changed lose their wires.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
set new {}
foreach name [concat $inserted $port_buffers] {
  dict set new $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING AND FILL
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  error "routing violations are left after the ECO: $::env(ECO_DRC_REPORT)"
}
filler_placement [dict keys $fillers]
check_placement
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
close $report
