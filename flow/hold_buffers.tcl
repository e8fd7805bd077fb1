# INPUTS
foreach variable {REPORT_DB REPORT_STAGES REPORT_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
file delete $::env(REPORT_OUT)
set stages {}
foreach entry $::env(REPORT_STAGES) {
  if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $entry -> stage path]} {
    error "stage entry '$entry' is not NAME=PATH"
  }
  lappend stages $stage $path
}
if {[llength $stages] == 0} {
  error "REPORT_STAGES names no stage"
}
foreach path [concat [dict values $stages] [list $::env(REPORT_DB)]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# The repair names its hold buffers hold<number>, and keeps the name from
# stage to stage. The top's hold ECO names its delay cells hold_eco<number>.
set hold_pattern {^hold(_eco)?[0-9]+$}

# STAGE DATABASES
set stage_holds {}
foreach {stage path} $stages {
  ord::clear
  read_db $path
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  dict set stage_holds $stage $names
  puts "$stage: [dict size $names] hold buffers in $path"
}

# FINAL DATABASE
ord::clear
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Buffers of every kind (hold, port, repeater, repair) are walked through, so
# that drivers and loads are the logic and ports on either side.
set buffer_masters {BUF* HB*}
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach pattern $::buffer_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc signal_pin {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || \
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] has [llength $found] $direction pins"
  }
  return [lindex $found 0]
}

proc bus_name {name} {
  regsub {(\\?\[[0-9]+\\?\])+$} $name {} name
  return $name
}

proc module_of {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> module]} {
    return $module
  }
  return "top level"
}

proc driver_class {terminal} {
  lassign $terminal kind object
  if {$kind eq "port"} {
    return "input port [bus_name [$object getName]]"
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return "partition output [bus_name [[$object getMTerm] getName]]"
  }
  if {[[$inst getMaster] isSequential]} {
    return "register [module_of $inst]"
  }
  return "logic [module_of $inst]"
}

proc load_class {terminal} {
  lassign $terminal kind object
  if {$kind eq "port"} {
    return "output port [bus_name [$object getName]]"
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return "partition input [bus_name [[$object getMTerm] getName]]"
  }
  if {[[$inst getMaster] isSequential]} {
    set scan [expr {[[$object getMTerm] getName] eq "SI" ? ", scan in" : ""}]
    return "register [module_of $inst]$scan"
  }
  return "other, logic [module_of $inst]"
}

proc terminal_name {terminal} {
  lassign $terminal kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# TRACING
proc trace_driver {buffer} {
  set inst $buffer
  set walked {}
  while {1} {
    dict set walked [$inst getName] 1
    set net [[signal_pin $inst input] getNet]
    if {$net eq "NULL"} {
      error "chain of [$buffer getName] stops at the unconnected input of [$inst getName]"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    if {[llength $drivers] != 1} {
      error "chain of [$buffer getName]: net [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    lassign $driver kind object
    if {$kind eq "port" || ![is_buffer [$object getInst]]} {
      return $driver
    }
    set inst [$object getInst]
    if {[dict exists $walked [$inst getName]]} {
      error "chain of [$buffer getName] loops through [$inst getName]"
    }
  }
}

proc trace_loads {buffer} {
  set loads {}
  set pending [list $buffer]
  set walked {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    if {[dict exists $walked [$inst getName]]} {
      error "loads of [$buffer getName] loop through [$inst getName]"
    }
    dict set walked [$inst getName] 1
    set net [[signal_pin $inst output] getNet]
    if {$net eq "NULL"} {
      error "chain of [$buffer getName] stops at the unconnected output of [$inst getName]"
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr count
      if {[is_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
        lappend loads [list port $bterm]
      }
    }
    if {$count == 0} {
      error "chain of [$buffer getName]: net [$net getName] has no load"
    }
  }
  return $loads
}

# CLASSES
set pairs {}
set sources {}
set by_stage {}
set stage_area {}
set total 0
set total_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  if {![is_buffer $inst]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  incr total

  set driver [trace_driver $inst]
  set from [driver_class $driver]

  set classes {}
  foreach load [trace_loads $inst] {
    dict set classes [load_class $load] 1
  }
  if {[dict size $classes] == 1} {
    set to [lindex [dict keys $classes] 0]
  } elseif {[llength [lsearch -all -inline -not [dict keys $classes] "other, logic *"]] == 0} {
    set to "other, logic of several modules"
  } else {
    set to "other, mixed loads"
  }
  dict incr pairs [list $from $to]
  dict set sources [list $from $to] [terminal_name $driver] 1

  set first "after [lindex $stages end-1]"
  foreach {stage path} $stages {
    if {[dict exists $stage_holds $stage [$inst getName]]} {
      set first $stage
      break
    }
  }
  dict incr by_stage $first
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set stage_area $first [expr {[dict exists $stage_area $first] ? [dict get $stage_area $first] + $area : $area}]
  set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
  error "no hold buffer in $::env(REPORT_DB)"
}

# REPORT
set channel [open $::env(REPORT_OUT) w]
puts $channel "Hold buffers of [$block getName] in $::env(REPORT_DB)"
puts $channel "Drivers and loads are taken through buffers. Sources counts the driving pins and ports.\n"

puts $channel [format "%-36s %-40s %8s %8s" driver load buffers sources]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  lassign $pair from to
  puts $channel [format "%-36s %-40s %8d %8d" $from $to $count [dict size [dict get $sources $pair]]]
}
puts $channel [format "%-77s %8d" total $total]

foreach side {0 1} heading {driver load} {
  set subtotals {}
  dict for {pair count} $pairs {
    dict incr subtotals [lindex $pair $side] $count
  }
  puts $channel [format "\n%-48s %8s" $heading buffers]
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $subtotals] {
    puts $channel [format "%-48s %8d" $class $count]
  }
  puts $channel [format "%-48s %8d" total $total]
}

puts $channel [format "\n%-24s %8s %10s" "first present" buffers "area um2"]
foreach stage [concat [dict keys $stages] [list "after [lindex $stages end-1]"]] {
  set count [expr {[dict exists $by_stage $stage] ? [dict get $by_stage $stage] : 0}]
  set area [expr {[dict exists $stage_area $stage] ? [dict get $stage_area $stage] : 0.0}]
  puts $channel [format "%-24s %8d %10.2f" $stage $count $area]
}
puts $channel [format "%-24s %8d %10.2f" total $total $total_area]
close $channel
puts "$total hold buffers, report in $::env(REPORT_OUT)"
