proc place_along_edge {port_names edge layer low high} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($high - $low) / [llength $port_names]}]
  set position [expr {$low + $step / 2}]
  foreach name $port_names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [$die xMax] $position] }
      north { set location [list $position [$die yMax]] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $location {um [expr {round($value)}]}]
    set position [expr {$position + $step}]
  }
}

proc take_ports {pattern} {
  upvar free_ports free_ports
  set taken [lsort -dictionary [lsearch -all -inline -glob $free_ports $pattern]]
  set free_ports [lsearch -all -inline -not -glob $free_ports $pattern]
  return $taken
}

set free_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend free_ports [$bterm getName]
  }
}

# CLOCK AND RESET
set centre_middle [expr {($centre_x0 + $centre_x1) / 2}]
place_along_edge [concat [take_ports clk] [take_ports rst_n]] north M5 \
  [expr {$centre_middle - [dbu 1.0]}] [expr {$centre_middle + [dbu 1.0]}]

# WEST EDGE
# Each link's valid, ready and message bits sit together, link 0 at the
# south end, and the upstream output follows at the north end.
set link_buses {cong_in_valid cong_in_ready cong_in_msg}
foreach bus $link_buses {
  set bus_ports($bus) [take_ports "$bus\\\[*"]
}
set west_ports {}
set links [llength $bus_ports(cong_in_valid)]
for {set link 0} {$link < $links} {incr link} {
  foreach bus $link_buses {
    set per_link [expr {[llength $bus_ports($bus)] / $links}]
    set first [expr {$link * $per_link}]
    for {set bit $first} {$bit < $first + $per_link} {incr bit} {
      lappend west_ports "$bus\[$bit\]"
    }
  }
}
lappend west_ports {*}[take_ports cong_up_*]
place_along_edge $west_ports west M4 $core_y0 $core_y1

# EAST EDGE
# The scan inputs feed the partitions' chains directly, but the tester's
# pins stay together with the bus at the east end.
set east_ports [concat [take_ports ahb_*] [take_ports scan_*]]
place_along_edge $east_ports east M4 $core_y0 $core_y1
puts "Placed [llength $west_ports] pins on the west edge and [llength $east_ports] on the east edge"

# NORTH AND SOUTH EDGES
# Every other port is wired to the pin of one partition and gets a pin
# straight above or below it, on the same layer, so that no north or south
# bus runs along the strip.
foreach name $free_ports {
  set partition_pins {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    }
  }
  # A ready output passes one gate that holds it low in reset, so its pin
  # faces the partition pin behind that gate.
  if {[llength $partition_pins] == 0} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach other [[$input getNet] getITerms] {
          set same_name [string equal [[$other getMTerm] getName] [regsub {\[.*} $name ""]]
          if {[[[$other getInst] getMaster] isBlock] && $same_name} {
            lappend partition_pins $other
          }
        }
      }
    }
  }
  if {[llength $partition_pins] != 1} {
    error "$name is wired to [llength $partition_pins] partition pins and has no edge of its own"
  }
  set partition_pin [lindex $partition_pins 0]

  set pin_box [$partition_pin getBBox]
  set inst_box [[$partition_pin getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] >= [$inst_box yMax]} {
    set y $die_y1
  } elseif {[$pin_box yMin] <= [$inst_box yMin]} {
    set y 0
  } else {
    error "[$partition_pin getName] is on neither the north nor the south edge of its partition"
  }
  set mpin [lindex [[$partition_pin getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -force_to_die_boundary
}
puts "Placed [llength $free_ports] pins facing partition pins"
